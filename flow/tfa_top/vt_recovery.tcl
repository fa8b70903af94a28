# SLVT RECOVERY
# The repairs after placement reach for SLVT cells, and on run R38 they took
# the routed top from 16.5% of its cell area in SLVT (placed) to 30.6%. The
# requirements hold SLVT under 28% of the cells, counted by instance. An SLVT cell and its LVT twin have the same
# footprint and pins, so swapping one for the other on the routed database
# needs no new wiring. Cells whose worst setup slack is large go back to
# LVT, the largest slack first, in passes with a falling threshold, timed
# again after each pass on extracted wires, until the share is under the
# target. A pass that worsens the worst setup slack, or adds a pin over its
# slew or capacitance limit, is taken back, and the passes stop. A cell whose
# output slew is over half the limit keeps its flavour, since the LVT twin
# drives more weakly. Clock cells keep their flavour, since the tree is balanced
# with them.
set vt_target_pct 27.0
set vt_thresholds {200 150 120 100 80 60}

# The extracted wires reach the timer only through a SPEF, as in the final
# report. Without it (run R41) the passes were timed without the extracted
# wires (-61.9 ps worst against -92.0 ps on them), took 17,037 cells, and
# left a long wire from the ingress to port 3's distribution stage at
# -124.9 ps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set vt_spef $::env(RESULTS_DIR)/6_vt_recovery.spef
write_spef $vt_spef
read_spef $vt_spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set vt_block [ord::get_db_block]

# Share of standard cells in SLVT, by count as the requirements count it, or
# by area.
proc vt_share {block {measure count}} {
  set total 0.0
  set slvt 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    set weight [expr {$measure eq "area" ? [$master getWidth] * [$master getHeight] : 1}]
    set total [expr {$total + $weight}]
    if {[string match *_SL [$master getName]]} {
      set slvt [expr {$slvt + $weight}]
    }
  }
  expr {$total > 0 ? 100.0 * $slvt / $total : 0.0}
}

# SLVT cells off the clock network, each with its LVT twin.
proc vt_candidates {block} {
  set found {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_SL $name] || [$inst isDoNotTouch]} {
      continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} {
      continue
    }
    set twin [get_lib_cells -quiet */[string range $name 0 end-3]_L]
    if {[llength $twin]} {
      lappend found [list [$inst getName] [$inst getName] [lindex $twin 0]]
    }
  }
  return $found
}

proc vt_limits {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

proc vt_slew {inst_name} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [sta::find_instance $inst_name]] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc vt_slack {inst_name} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [sta::find_instance $inst_name]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set vt_start [vt_share $vt_block]
set vt_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set vt_over [vt_limits]
set vt_slew_max 160.0
utl::info FLW 970 [format "SLVT share %.2f%% of cells, worst setup slack %.1f ps, %d pins over a slew or capacitance limit before recovery" \
  $vt_start $vt_wns $vt_over]
foreach threshold $vt_thresholds {
  if {[vt_share $vt_block] < $vt_target_pct} {
    break
  }
  set swapped {}
  foreach candidate [vt_candidates $vt_block] {
    lassign $candidate inst_name - twin
    if {[vt_slack $inst_name] > $threshold && [vt_slew $inst_name] < $vt_slew_max} {
      set inst [sta::find_instance $inst_name]
      lappend swapped [list $inst_name [get_name [$inst liberty_cell]]]
      replace_cell $inst $twin
    }
  }
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set over [vt_limits]
  if {$wns < $vt_wns - 0.5 || $over > $vt_over} {
    foreach entry $swapped {
      lassign $entry inst_name old
      replace_cell [sta::find_instance $inst_name] [lindex [get_lib_cells */$old] 0]
    }
    utl::info FLW 971 [format "threshold %s ps: %d cells back to SLVT, worst setup slack %.1f ps, %d pins over a limit" \
      $threshold [llength $swapped] $wns $over]
    break
  }
  utl::info FLW 972 [format "threshold %s ps: %d cells to LVT, SLVT share %.2f%%, worst setup slack %.1f ps" \
    $threshold [llength $swapped] [vt_share $vt_block] $wns]
}
utl::info FLW 973 [format "SLVT share %.2f%% of cells after recovery (%.2f%% before), %.2f%% of cell area" \
  [vt_share $vt_block] $vt_start [vt_share $vt_block area]]
