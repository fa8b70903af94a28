# CLOCK SPREAD
# Run on the routed and filled partition ahead of the final report. A few
# gated branches of the tail clock their registers up to 60.1 ps after the
# earliest clk_core register (run P9), against the 60 ps allowed inside a
# partition. Their leaf buffers are swapped for a faster flavour of the same
# footprint and pins, so no wire changes.
set_propagated_clock [all_clocks]
source [file join [file dirname [file normalize [info script]]] .. cut_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spread_spef $::env(RESULTS_DIR)/6_spread.spef
write_spef $spread_spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spread_spef
}

# CLOCK ARRIVAL
# Midway between early and late arrival, as the arrival check reads it, so
# that the OCV derates do not count as spread.
proc register_arrivals {clock corner} {
  set head "([get_name $clock] ^) r "
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set arrivals $pin [expr {($early + $late) / 2}]
    }
  }
  return $arrivals
}

# Buffers that clock a register later than the aim after the earliest
# register of its clock, at any corner.
proc late_leaves {aim} {
  set late {}
  foreach corner $::env(CORNERS) {
    foreach clock [all_clocks] {
      set arrivals [register_arrivals $clock $corner]
      if {![dict size $arrivals]} {
        continue
      }
      set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
      set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
      utl::info FLW 50 [format "%s spread %.1f ps at %s" [get_name $clock] [expr {$latest - $earliest}] $corner]
      dict for {pin arrival} $arrivals {
        if {$arrival - $earliest > $aim} {
          set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
          dict set late [get_full_name [get_cells -of_objects $driver]] 1
        }
      }
    }
  }
  return [dict keys $late]
}

# The next faster threshold voltage of a cell. The kit draws every flavour
# of a cell on the same footprint with the same pins.
proc faster_master {master} {
  foreach {slower faster} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[regsub "${slower}\$" $master $faster name] && [llength [get_lib_cells -quiet */$name]]} {
      return $name
    }
  }
  return ""
}

# The buffer to swap for a late leaf: the leaf itself, or the nearest buffer
# above it that is not yet the fastest. A clock gate ends the search.
proc swap_target {name} {
  while {1} {
    set cell [get_cells $name]
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      return ""
    }
    if {[faster_master [get_property $cell ref_name]] ne ""} {
      return $name
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {![llength $driver]} {
      return ""
    }
    set name [get_full_name [get_cells -of_objects $driver]]
  }
}

proc worst_slacks {} {
  set slacks {}
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      dict set slacks "$corner $side" [sta::worst_slack -$side -scene $corner]
    }
  }
  return $slacks
}

set slacks_before [worst_slacks]

# FASTER LEAF BUFFERS
# Each round swaps the late leaves to their faster flavour and times the
# tree again, until no register is later than the aim.
set spread_aim $::env(PORT_CLOCK_SPREAD)
set swapped {}
set late [late_leaves $spread_aim]
for {set round 1} {[llength $late] && $round <= 4} {incr round} {
  set targets {}
  foreach leaf $late {
    set target [swap_target $leaf]
    if {$target ne ""} {
      dict set targets $target 1
    }
  }
  if {![dict size $targets]} {
    break
  }
  foreach name [dict keys $targets] {
    set cell [get_cells $name]
    set master [faster_master [get_property $cell ref_name]]
    utl::info FLW 51 "round $round: $name [get_property $cell ref_name] to $master"
    replace_cell $cell $master
    dict set swapped $name $master
  }
  set late [late_leaves $spread_aim]
}
if {[llength $late]} {
  utl::error FLW 52 "[llength $late] leaf buffers still clock registers more than $spread_aim ps after the earliest"
}
utl::info FLW 53 "[dict size $swapped] clock buffers swapped"

# DIVIDED CLOCK LAG
# Paths between clk_core and the divided clocks are held to 60 ps of skew at
# their ends, but the divided trees are built apart from the core tree, and
# in run P12 the clk_mac registers came 46 ps after the core registers' mean
# (68.7 ps at a path's ends). Where a divided clock's registers arrive later
# than the core registers' mean by more than PORT_CLOCK_LAG, its tree's
# buffers get their faster flavour, one level at a time from the root.
proc tree_levels {port} {
  set levels {}
  set nets [list [get_nets -of_objects [get_ports $port]]]
  while {[llength $nets]} {
    set level {}
    set next {}
    foreach net $nets {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
          continue
        }
        lappend level [get_full_name $cell]
        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    if {[llength $level]} {
      lappend levels $level
    }
    set nets $next
  }
  return $levels
}

proc mean_of {arrivals} {
  expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}
}

set lag_aim $::env(PORT_CLOCK_LAG)
set core_mean [mean_of [register_arrivals [get_clocks clk_core] slow]]
foreach {clock port} {clk_mac mac_clk_in clk_cfg clk_cfg} {
  set levels [tree_levels $port]
  set level 0
  while {1} {
    set lag [expr {[mean_of [register_arrivals [get_clocks $clock] slow]] - $core_mean}]
    if {$lag <= $lag_aim} {
      break
    }
    if {$level >= [llength $levels]} {
      utl::error FLW 60 [format "%s registers still %.1f ps after the core registers' mean with every tree buffer swapped" $clock $lag]
    }
    foreach name [lindex $levels $level] {
      set cell [get_cells $name]
      set master [faster_master [get_property $cell ref_name]]
      if {$master eq ""} {
        continue
      }
      # The balance buffers at the root are kept from repair, not from this
      set kept [[[ord::get_db_block] findInst $name] isDoNotTouch]
      if {$kept} {
        unset_dont_touch $cell
      }
      replace_cell $cell $master
      if {$kept} {
        set_dont_touch $cell
      }
      dict set swapped $name $master
    }
    incr level
  }
  utl::info FLW 61 [format "%s registers %.1f ps after the core registers' mean, %d tree levels swapped" $clock $lag $level]
}

# TIMING
# No met check may become a miss.
set slacks_after [worst_slacks]
dict for {key before} $slacks_before {
  set after [dict get $slacks_after $key]
  utl::info FLW 57 [format "worst %s slack at %s: %.1f ps before, %.1f ps after" [lindex $key 1] [lindex $key 0] $before $after]
  if {$after < 0 && $after < $before} {
    utl::error FLW 58 [format "%s %s slack fell to %.1f ps" {*}$key $after]
  }
}
file delete $spread_spef
