# Late and early arrival at every register clock pin of the given clocks, in
# ps from the clock's edge at its source, and both ends of the worst setup and
# hold path into every endpoint between two of them, from register to
# register. Clock-gate enables are left out, since a gate sits up the tree by
# design.
proc arrival {pin} {
  list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]
}

proc clock_pin {pin} {
  set inst [get_cells -of_objects $pin]
  return [get_pins -of_objects $inst -filter "name == CLK"]
}

proc write_arrival {out clocks} {
  set domains {}
  foreach clock $clocks {
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    if {![llength $pins]} {
      continue
    }
    set name [get_name $clock]
    lappend domains $name
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    foreach pin $pins {
      lassign [arrival $pin] late early
      puts $out "register $name $source [get_full_name $pin] $late $early"
    }
  }

  foreach launch $domains {
    foreach capture $domains {
      if {$launch eq $capture} {
        continue
      }
      foreach delay {max min} {
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $delay \
          -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach end $ends {
          if {[$end is_gated_clock]} {
            continue
          }
          set start [$end startpoint]
          set finish [$end endpoint]
          if {[get_property $start is_port] || [get_property $finish is_port]} {
            continue
          }
          set launch_pin [clock_pin $start]
          set capture_pin [clock_pin $finish]
          if {![llength $launch_pin] || ![llength $capture_pin]} {
            continue
          }
          lassign [arrival $launch_pin] launch_late launch_early
          lassign [arrival $capture_pin] capture_late capture_early
          puts $out "path $launch $capture $delay [get_full_name $launch_pin] $launch_late $launch_early\
            [get_full_name $capture_pin] $capture_late $capture_early"
        }
      }
    }
  }
}
