# ELECTRICAL LIMITS ON THE ROUTED ECO
# The hold repair of the tree-align step places its buffers in a session
# whose new nets have no extracted wire, so it takes the hold buffer
# HB1xp67, whose output stage is the kit's weakest, also where the buffer
# then drives a long wire. On R51, 55 such buffers drove their routed wires
# at 300 to 556 ps slew at SS in the flow's extraction (hold208555 into
# partition 3's in_data[909]: 521 ps in sign-off against the 320 ps limit),
# where R50 met every electrical limit. Their delay comes mostly from that
# slow edge, which the hold repair did not count on: made BUFx4f, each keeps
# over 33 ps of hold in the session (trial on R51's routed database).
#
# Here the routed wires are extracted again and the slew limits tightened to
# 300 ps, for the difference between this extraction and sign-off's. The
# driver of each net with a pin over a slew or capacitance limit is changed
# in place: a hold buffer becomes a BUFx4f of its flavour, and a buffer,
# inverter or gate takes the next drive of its family and flavour, a size a
# round. Registers, partitions and macros are left and named in the log.
# The changed cells alone move in legalization, and their nets are routed
# again. Sourced by routed_eco.tcl after its detailed routing.
set elec_block [ord::get_db_block]
set elec_slew_limit 300.0
set ::elec_hold_cell BUFx4f_ASAP7_75t
set elec_rounds 3

set elec_spef $::env(RESULTS_DIR)/5_routed_eco_elec.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $elec_spef
read_spef $elec_spef
set_max_transition $elec_slew_limit [current_design]

# Pins over a slew or capacitance limit, from the timer's violator report.
# Every line of the report is read; a line of no known form stops the step.
proc elec_violators {} {
  set report $::env(RESULTS_DIR)/5_routed_eco_elec.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set pins {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|max capacitance|Pin +Limit|-+$)} $line]
        || [regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
      continue
    }
    close $stream
    utl::error FLW 960 "electrical ECO: line of no known form in the violator report: $line"
  }
  close $stream
  lsort -unique $pins
}

# The cell that drives harder in place of master_name, empty when there is
# none.
proc elec_stronger {master_name} {
  if {[regexp {^HB[0-9]xp67_ASAP7_75t_([RLS]L?)$} $master_name -> flavour]} {
    return [lindex [get_lib_cells -quiet */${::elec_hold_cell}_${flavour}] 0]
  }
  if {![regexp {^(.*x)([0-9]+)(f?)_ASAP7_75t_([RLS]L?)$} $master_name -> stem size fast flavour]
      || [regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram)} $master_name]} {
    return ""
  }
  foreach next {2 3 4 5 6 8 10 12 16} {
    if {$next <= $size} {
      continue
    }
    foreach suffix [list $fast "" f] {
      set cell [get_lib_cells -quiet */${stem}${next}${suffix}_ASAP7_75t_${flavour}]
      if {[llength $cell] && ![get_property [lindex $cell 0] dont_use]} {
        return [lindex $cell 0]
      }
    }
  }
  return ""
}

set elec_sized {}
for {set round 0} {$round < $elec_rounds} {incr round} {
  set pins [elec_violators]
  utl::info FLW 961 [format "electrical ECO round %d: %d pins over a limit (slew limit %.0f ps)" \
    $round [llength $pins] $elec_slew_limit]
  if {![llength $pins]} {
    break
  }
  set drivers [dict create]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      utl::error FLW 962 "electrical ECO: no pin $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set changed 0
  foreach name [dict keys $drivers] {
    set inst [$elec_block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] getType] ne "CORE"} {
      utl::warn FLW 963 "electrical ECO: $name is not sized"
      continue
    }
    set stronger [elec_stronger [[$inst getMaster] getName]]
    if {$stronger eq ""} {
      utl::warn FLW 963 "electrical ECO: no stronger cell for $name ([[$inst getMaster] getName])"
      continue
    }
    utl::info FLW 964 "electrical ECO: $name [[$inst getMaster] getName] to [get_name $stronger]"
    replace_cell [get_cells $name] $stronger
    if {[lsearch -exact $elec_sized $inst] < 0} {
      lappend elec_sized $inst
    }
    incr changed
  }
  if {!$changed} {
    break
  }
}
utl::info FLW 965 [format "electrical ECO: %d cells sized; worst setup %s ps, worst hold %s ps" [llength $elec_sized] \
  [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]

if {[llength $elec_sized]} {
  set elec_nets {}
  foreach inst $elec_sized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend elec_nets [$net getName]
      }
    }
  }
  global_route -start_incremental
  set elec_locked {}
  foreach inst [$elec_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $elec_sized $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend elec_locked $inst
    }
  }
  detailed_placement
  foreach inst $elec_locked {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $elec_nets] {
    set net [$elec_block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}
