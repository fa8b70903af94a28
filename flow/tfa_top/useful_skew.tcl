# USEFUL SKEW ON THE ROUTED TOP
# On R49 the top's worst setup paths end at registers whose clock comes early
# in the top's own tree: u_admission.h_ok to u_tracker.t_view misses by
# 93.0 ps, with the capture clock about 58 ps before the launch clock. Most
# of those capture registers launch paths with over 100 ps of setup slack and
# keep over 80 ps of hold, but their leaf nets also clock registers without
# that room, so a whole leaf cannot be delayed (trial T10). Here each such
# register gets its own later clock: the registers of one leaf that qualify
# in a round move behind a new buffer on that leaf, one buffer a round.
#
# A register qualifies while its worst setup slack as a capture is under 0,
# its launched paths keep the margin after one more buffer, its hold keeps the
# margin, and its clock stays no later than the latest of the top's other
# clk_core registers (or the tree-align bound, if lower). For slack the step
# is a fixed estimate of one buffer's delay (skew_step). For the bound it is
# the delay that a skew buffer took once routed (skew_routed_step: 33.4 ps
# from one skew buffer's input to the next on trial T15, against 22 ps in the
# session), and each buffer already in front of the register adds what the
# session did not see of it (skew_routed_step - skew_step), since a new net
# has no extracted wire in the session.
#
# Sourced by routed_eco.tcl on the extracted wires; it adds to eco_added and
# eco_nets, which are legalized and routed there.
set skew_block [ord::get_db_block]
set skew_cell BUFx4_ASAP7_75t_L
set skew_step 22.0
set skew_setup_margin 10.0
set skew_hold_margin 15.0
set skew_rounds 4
set skew_routed_step 36.0

# Hold is judged at the fast corner, where the buffer takes about 0.7 of its
# slow-corner delay.
set skew_fast_step [expr {0.7 * $skew_step}]
set skew_scan_cell BUFx2_ASAP7_75t_R

# Latest clock arrival at the top's own clk_core registers, without the
# divider registers on their gate's net.
set skew_latest 0.0
foreach pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in {tfa_port fakeram_256x128}
      || [string match u_clocking.* [get_full_name $cell]]} {
    continue
  }
  set skew_latest [expr {max($skew_latest, [get_property $pin arrival_max_rise])}]
}
if {[info exists ::tree_align_core_cap]} {
  set skew_latest [expr {min($skew_latest, $::tree_align_core_cap)}]
}
utl::info FLW 980 [format "useful skew: latest top clk_core register at %.1f ps" $skew_latest]

# Scan inputs are left out of the hold test, and get delay of their own
# after the last round.
proc skew_pin_slack {cell direction property} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction==$direction"] {
    if {[get_property $pin is_clock] || [get_property $pin lib_pin_name] in {SI SE}} {
      continue
    }
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# EARLIER LAUNCH
# A register that launches a failing path, with setup to spare at its own
# inputs and hold to spare at the registers it feeds, takes its clock from
# the net before its leaf buffer, no earlier than the top's earliest clk_core
# register.
set skew_earliest 1e9
foreach pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in {tfa_port fakeram_256x128}
      || [string match u_clocking.* [get_full_name $cell]]} {
    continue
  }
  set skew_earliest [expr {min($skew_earliest, [get_property $pin arrival_max_rise])}]
}
set skew_advanced 0
set starts [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_property $path startpoint]
  if {[catch {get_cells -of_objects $start} cell] || $cell eq ""
      || [get_property $cell ref_name] in {tfa_port fakeram_256x128}} {
    continue
  }
  set name [get_full_name $cell]
  if {![string match u_clocking.* $name] && [llength [get_pins -quiet $name/CLK]]} {
    dict set starts $name 1
  }
}
foreach name [dict keys $starts] {
  set iterm [[$skew_block findInst $name] findITerm CLK]
  set leaf [$iterm getNet]
  set driver ""
  foreach other [$leaf getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set parent [[$driver findITerm A] getNet]
  set gain [expr {[get_property [get_pins $name/CLK] arrival_max_rise]
    - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]
  set cell [get_cells $name]
  if {$gain < 10.0
      || [get_property [get_pins [$driver getName]/A] arrival_max_rise] < $skew_earliest
      || [skew_pin_slack $cell input slack_max] - $gain < $skew_setup_margin
      || [skew_pin_slack $cell output slack_min] - 0.7 * $gain < $skew_hold_margin} {
    continue
  }
  $iterm disconnect
  $iterm connect $parent
  lappend eco_nets [$leaf getName] [$parent getName]
  incr skew_advanced
}
utl::info FLW 984 [format "useful skew: %d launching registers clocked earlier; worst setup %s ps" \
  $skew_advanced [sta::format_time [sta::worst_slack_cmd max] 1]]

set skew_moved [dict create]
for {set round 0} {$round < $skew_rounds} {incr round} {
  # Qualifying registers, by the net that clocks them.
  set groups [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    if {[catch {get_cells -of_objects [get_property $path endpoint]} cell] || $cell eq ""
        || [get_property $cell ref_name] in {tfa_port fakeram_256x128}} {
      continue
    }
    set name [get_full_name $cell]
    if {[string match u_clocking.* $name] || ![llength [get_pins -quiet $name/CLK]]} {
      continue
    }
    set clock_pin [get_pins $name/CLK]
    set in_front [expr {[dict exists $skew_moved $name] ? [dict get $skew_moved $name] : 0}]
    if {[get_property $clock_pin arrival_max_rise] + $in_front * ($skew_routed_step - $skew_step)
          + $skew_routed_step > $skew_latest
        || [skew_pin_slack $cell output slack_max] - $skew_step < $skew_setup_margin
        || [skew_pin_slack $cell input slack_min] - $skew_fast_step < $skew_hold_margin} {
      continue
    }
    set iterm [[$skew_block findInst $name] findITerm CLK]
    dict lappend groups [[$iterm getNet] getName] $clock_pin
  }
  if {![dict size $groups]} {
    break
  }

  # One buffer a group, placed at the mean of its registers.
  set added 0
  dict for {net pins} $groups {
    set sx 0
    set sy 0
    foreach pin $pins {
      lassign [[$skew_block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
      incr sx $x
      incr sy $y
    }
    set dbu [$skew_block getDbUnitsPerMicron]
    set location [list [expr {$sx / [llength $pins] / double($dbu)}] [expr {$sy / [llength $pins] / double($dbu)}]]
    set buffer [insert_buffer -load_pins $pins -buffer_cell $skew_cell -location $location \
      -buffer_name skew_buffer -net_name skew_net]
    set inst [$skew_block findInst [get_full_name $buffer]]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    lappend eco_added $inst
    lappend eco_nets $net [[[$inst findITerm Y] getNet] getName]
    foreach pin $pins {
      dict incr skew_moved [get_full_name [get_cells -of_objects $pin]]
    }
    incr added
  }
  utl::info FLW 981 [format "useful skew round %d: %d buffers, %d registers; worst setup %s ps" $round $added \
    [tcl::mathop::+ 0 {*}[lmap {net pins} $groups {llength $pins}]] [sta::format_time [sta::worst_slack_cmd max] 1]]
}

# SCAN INPUTS
# A later clock eats into the hold of the scan path from the chain's previous
# register, which has hundreds of ps of setup to spare.
set skew_scan 0
for {set round 0} {$round < 3} {incr round} {
  foreach name [dict keys $skew_moved] {
    set pin [get_pins -quiet $name/SI]
    if {![llength $pin] || [get_property $pin slack_min] >= $skew_hold_margin
        || [get_property $pin slack_max] < 100.0} {
      continue
    }
    set buffer [insert_buffer -load_pins $pin -buffer_cell $skew_scan_cell \
      -buffer_name skew_scan -net_name skew_scan_net]
    set inst [$skew_block findInst [get_full_name $buffer]]
    lappend eco_added $inst
    lappend eco_nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
    incr skew_scan
  }
}
utl::info FLW 983 "useful skew: $skew_scan buffers on scan inputs"

foreach inst $eco_added {
  if {[string match skew_buffer* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 982 [format "useful skew: %d registers clocked later, worst setup %s ps, worst hold %s ps" \
  [dict size $skew_moved] [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]

# SIZING
# With the clocks moved, the repair sizes cells on the late paths once more,
# on the same wires. Resized and new cells move in legalization, and their
# nets are routed again.
set skew_masters [dict create]
foreach inst [$skew_block getInsts] {
  dict set skew_masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_cell_moves -skip_placing_again
set skew_sized 0
foreach inst [$skew_block getInsts] {
  set name [$inst getName]
  if {[dict exists $skew_masters $name] && [dict get $skew_masters $name] eq [[$inst getMaster] getName]} {
    continue
  }
  lappend eco_added $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend eco_nets [$net getName]
    }
  }
  incr skew_sized
}
utl::info FLW 985 [format "useful skew: %d cells sized or added after, worst setup %s ps" \
  $skew_sized [sta::format_time [sta::worst_slack_cmd max] 1]]
