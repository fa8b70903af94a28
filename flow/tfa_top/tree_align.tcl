# TREE ALIGN ON THE ROUTED TOP
# The tree stage sets the top's gates by estimated wires (gate_clocks.tcl),
# and once routed the top's clk_core registers came about 25 ps after the
# partitions' on the mean and up to 1,033 ps late (R50), while the top's
# clk_cfg registers on one long branch came up to 1,006 ps late (record of
# runs R50, T14 and T15). Here, on the extracted wires and ahead of the
# useful-skew step, buffers that only repeat the clock (a buffer that is the
# sole load of its driver or drives a sole load) come out of the clock path
# of the latest register, one at a time, until:
# - the top's latest clk_core register is no later than align_core_cap: the
#   chain in front of the core gate, nearest the gate first;
# - the top's latest clk_cfg register is no later than align_cfg_cap: the
#   path from the divider gate to that register, weakest buffer first and,
#   among equals, nearest the register.
# The clk_cfg bound keeps the top's clk_cfg registers with its clk_core
# registers, so that paths between the two clocks keep their skew within the
# 120 ps of requirement 6. Each step reads the timer again, on the old wires
# of the nets that merge. Hold is then repaired at the flow's margin on the
# paths that the move shortened.
#
# Sourced by routed_eco.tcl; it adds to eco_added and eco_nets, which are
# legalized and routed there.
set align_block [ord::get_db_block]
set align_core_cap 925.0
set align_cfg_cap 910.0
set align_tolerance 10.0
set align_steps 8

# The top's own register clock pins of a clock: without the partitions, the
# bank macros and the divider registers on their gate's net.
proc align_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in {tfa_port fakeram_256x128}} {
      continue
    }
    set name [get_full_name $cell]
    if {[string match u_clocking.divide_* $name] || [string match u_clocking.sync_divider* $name]} {
      continue
    }
    set clocks [lmap c [get_property $pin clocks] {get_name $c}]
    if {$clock eq "clk_core" && "clk_cfg" in $clocks} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Latest late arrival of a list of pins, with the pin.
proc align_latest {pins} {
  set latest 0.0
  set at ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest} {
      set latest $arrival
      set at $pin
    }
  }
  return [list $latest $at]
}

proc align_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc align_loads {net} {
  set n [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr n
    }
  }
  return $n
}

# The buffers of the clock path above an instance's clock input, nearest the
# instance first, up to the first cell that is not a buffer (a gate or the
# root), with each one's drive strength.
proc align_path {inst clock_term} {
  set path {}
  set net [[$inst findITerm $clock_term] getNet]
  while {$net ne "NULL"} {
    set driver [align_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    regexp {BUFx(\d+)} [[$driver getMaster] getName] -> strength
    lappend path [list $driver $strength]
    set net [[$driver findITerm A] getNet]
  }
  return $path
}

# A repeater: the sole load of its driver, or the driver of a sole load.
proc align_repeater {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  return [expr {[align_loads $in] == 1 || [align_loads $out] == 1}]
}

# Take a buffer out: its loads move to its input net.
proc align_bypass {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  $inst setDoNotTouch 0
  $in setDoNotTouch 0
  $out setDoNotTouch 0
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $inst} {
      set load [$iterm getInst]
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $in
      $load setDoNotTouch $held
    }
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  if {![llength [$out getITerms]] && ![llength [$out getBTerms]]} {
    odb::dbNet_destroy $out
  }
  return [$in getName]
}

proc align_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# CORE: the chain in front of the core gate.
set align_gate [$align_block findInst u_clocking.u_core_gate.u_icg]
lassign [align_latest [align_pins clk_core]] latest at
set align_core_before [align_mean [align_pins clk_core]]
utl::info FLW 996 [format "tree align: latest top clk_core register %.1f ps (%s), mean %.1f" $latest [get_full_name $at] $align_core_before]
for {set step 0} {$step < $align_steps && $latest > $align_core_cap} {incr step} {
  set chosen ""
  foreach entry [align_path $align_gate CLK] {
    set inst [lindex $entry 0]
    if {![string match *_gate_clock* [$inst getName]] && [align_repeater $inst]} {
      set chosen $inst
      break
    }
  }
  if {$chosen eq ""} {
    utl::warn FLW 995 "tree align: no repeater left in front of the core gate"
    break
  }
  set name [$chosen getName]
  lappend eco_nets [align_bypass $chosen]
  lassign [align_latest [align_pins clk_core]] latest at
  utl::info FLW 997 [format "tree align: %s out, latest top clk_core register %.1f ps" $name $latest]
}

# CFG
# Candidates are the weak buffers (BUFx4 and below) of the divider gate's
# tree that drive no register themselves: the tree's repeaters, not its
# leaves. First the top's clk_cfg registers follow the clk_core registers on
# the mean: while their mean late arrival lies more than align_tolerance
# behind its old value less the clk_core registers' move, the candidate above
# the most of them comes out. Then the path of the latest clk_cfg register
# loses candidates, nearest the register first, until it is no later than
# align_cfg_cap. A step that makes its figure worse ends its loop.
proc align_strength {inst} {
  if {![regexp {^BUFx(\d+)} [[$inst getMaster] getName] -> strength]} {
    return 99
  }
  return $strength
}

proc align_candidate {inst} {
  if {[align_strength $inst] > 4} {
    return 0
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Buffers of a tree below a net, each with the count of registers below it.
proc align_subtree {net counts_name} {
  upvar $counts_name counts
  set below 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set n [align_subtree [[$inst findITerm Y] getNet] counts]
      dict set counts [$inst getName] $n
      incr below $n
    } elseif {![[$inst getMaster] isBlock]} {
      incr below
    }
  }
  return $below
}

set align_cfg_gate [$align_block findInst u_clocking.u_cfg_gate.u_icg]
set cfg_pins [align_pins clk_cfg]
set core_pins [align_pins clk_core]
set core_move [expr {$align_core_before - [align_mean $core_pins]}]
set cfg_mean [align_mean $cfg_pins]
set cfg_target [expr {$cfg_mean - $core_move + $align_tolerance}]
utl::info FLW 996 [format "tree align: top clk_cfg registers %.1f ps on the mean, target %.1f (clk_core registers %.1f ps earlier)" \
  $cfg_mean $cfg_target $core_move]
for {set step 0} {$step < $align_steps && $cfg_mean > $cfg_target} {incr step} {
  set counts [dict create]
  align_subtree [[$align_cfg_gate findITerm GCLK] getNet] counts
  set chosen ""
  set most 0
  dict for {name n} $counts {
    set inst [$align_block findInst $name]
    if {$n > $most && [align_candidate $inst]} {
      set chosen $inst
      set most $n
    }
  }
  if {$chosen eq ""} {
    utl::warn FLW 995 "tree align: no weak repeater left in the divider gate's tree"
    break
  }
  set name [$chosen getName]
  lappend eco_nets [align_bypass $chosen]
  set before $cfg_mean
  set cfg_mean [align_mean $cfg_pins]
  utl::info FLW 997 [format "tree align: %s out (%d registers below), top clk_cfg registers %.1f ps on the mean" $name $most $cfg_mean]
  if {$cfg_mean >= $before} {
    break
  }
}

lassign [align_latest $cfg_pins] latest at
utl::info FLW 996 [format "tree align: latest top clk_cfg register %.1f ps (%s)" $latest [get_full_name $at]]
for {set step 0} {$step < $align_steps && $latest > $align_cfg_cap} {incr step} {
  set reg [$align_block findInst [get_full_name [get_cells -of_objects $at]]]
  set chosen ""
  foreach entry [align_path $reg [get_property $at lib_pin_name]] {
    if {[align_candidate [lindex $entry 0]]} {
      set chosen [lindex $entry 0]
      break
    }
  }
  if {$chosen eq ""} {
    utl::warn FLW 995 [format "tree align: no weak repeater left above %s" [get_full_name $at]]
    break
  }
  set name [$chosen getName]
  lappend eco_nets [align_bypass $chosen]
  set before $latest
  lassign [align_latest $cfg_pins] latest at
  utl::info FLW 997 [format "tree align: %s out, latest top clk_cfg register %.1f ps (%s)" $name $latest [get_full_name $at]]
  if {$latest >= $before} {
    break
  }
}
utl::info FLW 998 [format "tree align: worst setup %s ps, worst hold %s ps" \
  [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]

# HOLD
set align_names [dict create]
foreach inst [$align_block getInsts] {
  dict set align_names [$inst getName] 1
}
repair_timing -hold -hold_margin 10 -skip_cell_moves -skip_placing_again
set align_added 0
foreach inst [$align_block getInsts] {
  if {![dict exists $align_names [$inst getName]]} {
    lappend eco_added $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend eco_nets [$net getName]
      }
    }
    incr align_added
  }
}
set ::tree_align_core_cap $align_core_cap
utl::info FLW 999 [format "tree align: %d hold buffers; worst setup %s ps, worst hold %s ps" $align_added \
  [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]
