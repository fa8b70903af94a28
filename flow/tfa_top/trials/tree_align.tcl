# TRIAL: THE TOP'S BRANCHES CLOCKED EARLIER ON THE ROUTED TOP (not in the flow)
# Trial T14 (record of run R50) found the top's clk_core registers clocked
# about 25 ps after the partitions' on the mean and up to 1,033 ps late. Here,
# on the extracted wires and before the useful-skew step, buffers come out of
# the chain in front of the core gate (the gate-clock step's delay buffers
# first, then the tree's buffers nearest the gate) until the latest of the
# top's own clk_core registers is no later than tree_align_cap, and the
# buffers named in tree_align_cfg come out of the divider gate's branch to
# the top's clk_cfg registers, so that the paths between the two move
# together. Hold is then repaired at the fast corner's margin on the paths
# that the move shortened.
#
# Sourced by routed_eco.tcl in a trial copy; it adds to eco_added and
# eco_nets, which are legalized and routed there.
set align_block [ord::get_db_block]
set tree_align_cap 955.0
set tree_align_core {clkbuf_11_0__f__035330_}
set tree_align_cfg {clkbuf_7_1_0__035329_ clkbuf_8_1_0__035329_}

proc align_latest {} {
  set latest 0.0
  set sum 0.0
  set n 0
  foreach pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in {tfa_port fakeram_256x128} || [string match u_clocking.* [get_full_name $cell]]} {
      continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {"clk_core" ni $clocks} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set latest [expr {max($latest, $arrival)}]
    set sum [expr {$sum + $arrival}]
    incr n
  }
  return [list $latest [expr {$sum / $n}]]
}

proc align_bypass {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::warn FLW 995 "tree align: no buffer $name"
    return ""
  }
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  $inst setDoNotTouch 0
  $in setDoNotTouch 0
  $out setDoNotTouch 0
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $inst} {
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $in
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

# The chain in front of the core gate: the gate-clock step's delay buffers
# first.
set chain {}
foreach inst [$align_block getInsts] {
  if {[string match u_core_gate_delay* [$inst getName]]} {
    lappend chain [$inst getName]
  }
}
# Then the tree's buffers named in tree_align_core, nearest the gate first
# (read off R50's tree in trial T14).
set chain [concat [lsort -decreasing $chain] $tree_align_core]
lassign [align_latest] latest mean
utl::info FLW 996 [format "tree align: latest top clk_core register %.1f ps (mean %.1f); chain %s" $latest $mean $chain]
foreach name $chain {
  if {$latest <= $tree_align_cap} {
    break
  }
  lappend eco_nets [align_bypass $name]
  lassign [align_latest] latest mean
  utl::info FLW 997 [format "tree align: %s out, latest %.1f ps (mean %.1f)" $name $latest $mean]
}
foreach name $tree_align_cfg {
  lappend eco_nets [align_bypass $name]
}
utl::info FLW 998 [format "tree align: clk_cfg branch %s out; worst setup %s ps, worst hold %s ps" $tree_align_cfg \
  [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]

# HOLD
# The paths into the partitions and between the top's clock branches lost
# hold. Repaired with the flow's margin; new cells are legalized and routed.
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
set ::tree_align_latest $tree_align_cap
utl::info FLW 999 [format "tree align: %d hold buffers; worst setup %s ps, worst hold %s ps" $align_added \
  [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]
