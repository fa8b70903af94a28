# Scan chains are stitched by location, so a first global placement is made
# here when the flow has skipped its own (every pin is already fixed).

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# ROUGH PLACEMENT
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    incr placed
  }
}
if {$placed < [llength [$block getInsts]] / 2} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# CLOCK DOMAINS
# A flop's domain is the clock port at the root of its clock net, found back
# through buffers, inverters and clock gates. The tree builder balances gated
# branches against the rest of their tree, so only a change of port needs a
# lockup latch.
proc clock_root {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

proc is_scan_flop {inst} {
  regexp {^SDF[HL]x} [[$inst getMaster] getName]
}

set flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
    dict set domain_of [$inst getName] [clock_root [[$inst findITerm CLK] getNet]]
  }
}

# LINKED FLOPS
# A flop whose only reader is the D pin of another flop of its domain (directly
# or through one inverter or buffer) is kept right ahead of it in the chain.
# A synchronizer's first stage is such a flop, so no chain ends on one.
proc sole_flop_reader {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set hop 0} {$hop < 2} {incr hop} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set readers [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" ? $iterm : ""}
    }] ""]
    if {[llength $readers] != 1} {
      return ""
    }
    set reader [lindex $readers 0]
    set next [$reader getInst]
    if {[is_scan_flop $next]} {
      return [expr {[[$reader getMTerm] getName] eq "D" && $next ne $inst ? $next : ""}]
    }
    if {![regexp {^(BUF|INV|HB)} [[$next getMaster] getName]]} {
      return ""
    }
    set net [[$next findITerm Y] getNet]
  }
  return ""
}

set successor [dict create]
set has_predecessor [dict create]
foreach inst $flops {
  set next [sole_flop_reader $inst]
  if {$next ne "" && [dict get $domain_of [$inst getName]] eq [dict get $domain_of [$next getName]]} {
    dict set successor [$inst getName] $next
    dict set has_predecessor [$next getName] 1
  }
}

# Units: runs of linked flops, each placed at its first flop.
set units {}
set seen [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $has_predecessor $name] || [dict exists $seen $name]} {
    continue
  }
  set unit {}
  while {$inst ne "" && ![dict exists $seen [$inst getName]]} {
    dict set seen [$inst getName] 1
    lappend unit $inst
    set inst [expr {[dict exists $successor [$inst getName]] ? [dict get $successor [$inst getName]] : ""}]
  }
  lappend units $unit
}
# Closed loops of linked flops have no head; they are cut anywhere.
foreach inst $flops {
  if {![dict exists $seen [$inst getName]]} {
    set unit {}
    while {$inst ne "" && ![dict exists $seen [$inst getName]]} {
      dict set seen [$inst getName] 1
      lappend unit $inst
      set inst [expr {[dict exists $successor [$inst getName]] ? [dict get $successor [$inst getName]] : ""}]
    }
    lappend units $unit
  }
}

# ORDER
# Domains follow each other, largest first, so that chains change clock at
# most once per domain. Inside a domain the units are swept row by row in
# horizontal stripes, one stripe for each chain's worth of flops, left to right
# and back.
set flop_count [llength $flops]
set by_domain [dict create]
foreach unit $units {
  dict lappend by_domain [dict get $domain_of [[lindex $unit 0] getName]] $unit
}
set domains [lmap pair [lsort -integer -decreasing -index 1 [lmap {domain domain_units} $by_domain {
  list $domain [llength [join $domain_units]]
}]] {lindex $pair 0}]

set core [$block getCoreArea]
set core_low [$core yMin]
set core_height [expr {[$core yMax] - $core_low}]
# lsort is stable, so sorting by x first and then by stripe gives the sweep.
set order {}
foreach domain $domains {
  set domain_units [dict get $by_domain $domain]
  set size [llength [join $domain_units]]
  set stripes [expr {max(1, round(double($chain_count) * $size / $flop_count))}]
  set keyed {}
  foreach unit $domain_units {
    lassign [[lindex $unit 0] getLocation] x y
    set stripe [expr {min($stripes - 1, int(double($y - $core_low) * $stripes / $core_height))}]
    lappend keyed [list $stripe [expr {$stripe % 2 ? -$x : $x}] $unit]
  }
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order {*}[lindex $item 2]
  }
}

# STITCH
proc output_net {inst term} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $term]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$term"]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst anchor} {
  $inst setLocation {*}[$anchor getLocation]
  $inst setPlacementStatus PLACED
}

set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set latch [$db findMaster DLLx1_ASAP7_75t_L]

# Where SCAN_GATE names the scan enable port, each chain's ends pass an AND
# gate that it opens, so that scan_in and scan_out are constant in functional
# mode and the top's wires to the far chains are timed in shift mode alone.
set gate_net NULL
if {[info exists ::env(SCAN_GATE)] && $::env(SCAN_GATE) ne ""} {
  set gate_net [[$block findBTerm $::env(SCAN_GATE)] getNet]
  set gate [$db findMaster AND2x2_ASAP7_75t_L]
}

# Chains are cut at equal shares of the order, moved on past any linked flop
# so that a unit stays in one chain.
set cuts {0}
for {set chain 1} {$chain < $chain_count} {incr chain} {
  set cut [expr {$chain * $flop_count / $chain_count}]
  while {$cut < $flop_count && [dict exists $successor [[lindex $order [expr {$cut - 1}]] getName]]} {
    incr cut
  }
  lappend cuts $cut
}
lappend cuts $flop_count

set chain_length 0
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $order [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
  set chain_length [expr {max($chain_length, [llength $members])}]
  if {![llength $members]} {
    utl::error FLW 10 "scan chain $chain is empty"
  }

  # Scan in
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$gate_net ne "NULL"} {
    set in_gate [odb::dbInst_create $block $gate "scan_in_gate_$chain"]
    [$in_gate findITerm A] connect $scan_in
    [$in_gate findITerm B] connect $gate_net
    set scan_in [odb::dbNet_create $block "scan_in_gated_$chain"]
    [$in_gate findITerm Y] connect $scan_in
    place_beside $in_gate [lindex $members 0]
  }
  [[lindex $members 0] findITerm SI] connect $scan_in

  # Flop to flop, with a lockup latch where the clock changes. The latch opens
  # while the launching clock is low, so the next domain's edge cannot race it.
  # Its output net must not take the latch's own name, which breaks reading
  # the written netlist and the parasitics of that net.
  for {set index 1} {$index < [llength $members]} {incr index} {
    set from [lindex $members [expr {$index - 1}]]
    set to [lindex $members $index]
    set shift [output_net $from QN]
    if {[dict get $domain_of [$from getName]] ne [dict get $domain_of [$to getName]]} {
      set lockup [odb::dbInst_create $block $latch "scan_lockup_$chain\_$index"]
      [$lockup findITerm D] connect $shift
      [$lockup findITerm CLK] connect [[$from findITerm CLK] getNet]
      set shift [odb::dbNet_create $block "scan_shift_$chain\_$index"]
      [$lockup findITerm Q] connect $shift
      place_beside $lockup $from
      incr latches
    }
    [$to findITerm SI] connect $shift
  }

  # Scan out: the port leaves its tie cell for a buffer from the last flop.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^TIE} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  set port_net [odb::dbNet_create $block "scan_out_$chain"]
  $port connect $port_net
  set last [lindex $members end]
  if {$gate_net ne "NULL"} {
    set out_buffer [odb::dbInst_create $block $gate "scan_out_gate_$chain"]
    [$out_buffer findITerm B] connect $gate_net
  } else {
    set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  }
  [$out_buffer findITerm A] connect [output_net $last QN]
  [$out_buffer findITerm Y] connect $port_net
  place_beside $out_buffer $last
}

utl::info FLW 11 "stitched $flop_count flops into $chain_count chains of up to $chain_length, with $latches lockup latches"
