# REPORT
set view $::env(FLAT_VIEW)
set out [open $::env(FLAT_OUT) w]
puts $out "view $view mode $::env(FLAT_MODE) corner $::env(FLAT_CORNER)"

# LIBRARIES AND NETLIST
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
if {$view eq "port"} {
  read_verilog $::env(FLAT_PORT_VERILOG)
  link_design tfa_port
} else {
  read_verilog $::env(FLAT_TOP_VERILOG)
  if {$view eq "flat"} {
    read_verilog $::env(FLAT_PORT_VERILOG)
  }
  link_design tfa_top
}

set home [expr {$view eq "port" ? "tfa_port" : "top"}]
set partitions {}
if {$view eq "flat"} {
  foreach instance [get_cells * -filter "ref_name == tfa_port"] {
    lappend partitions [get_full_name $instance]
  }
  puts $out "partitions $partitions"
}

# Region of a pin: the partition instance it lies in, or the design's own level.
proc region {name} {
  set head [lindex [split $name /] 0]
  if {$head in $::partitions && $head ne $name} {
    return $head
  }
  return $::home
}

# PARASITICS
# Each region's drivers are counted before and after the files are read, so
# that a file whose names miss the netlist shows as a region left bare.
set work [file rootname $::env(FLAT_OUT)]
report_parasitic_annotation -report_unannotated > $work.drivers

set spef {}
if {$view eq "port"} {
  read_spef $::env(FLAT_PORT_SPEF)
  dict set spef tfa_port $::env(FLAT_PORT_SPEF)
} else {
  if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
    dict set spef top $::env(FLAT_TOP_SPEF)
  }
  foreach instance $partitions {
    read_spef -path $instance $::env(FLAT_PORT_SPEF)
    dict set spef $instance $::env(FLAT_PORT_SPEF)
  }
}
report_parasitic_annotation -report_unannotated > $work.unannotated

proc count_drivers {file} {
  set counts {}
  set part missing
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
      set part [expr {$partly eq "" ? "missing" : "partial"}]
    } elseif {[string match " *" $line]} {
      dict incr counts [list [region [string trim $line]] $part]
    }
  }
  close $handle
  return $counts
}
set before [count_drivers $work.drivers]
set after [count_drivers $work.unannotated]
foreach key [dict keys $before] {
  lassign $key name part
  if {$part ne "missing"} {
    continue
  }
  set file [expr {[dict exists $spef $name] ? [dict get $spef $name] : "none"}]
  set missing [expr {[dict exists $after [list $name missing]] ? [dict get $after [list $name missing]] : 0}]
  set partial [expr {[dict exists $after [list $name partial]] ? [dict get $after [list $name partial]] : 0}]
  puts $out "annotation $name [dict get $before $key] $missing $partial $file"
}

# CONSTRAINTS
# Both levels are timed with their trees as built, and the partition's SDC
# takes the divided clocks' source latency of this corner.
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $::env(FLAT_CORNER)

# The timer takes no module pin as the reference of a port delay. In the flat
# view a reference on a partition's pin moves to the cell input that the pin
# drives inside the partition, one short wire further on. The top's MAC
# budgets count from the partition's registers themselves there.
proc leaf_reference {arguments} {
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} {
    return $arguments
  }
  set pins {}
  foreach pin [lindex $arguments $at+1] {
    if {[get_property $pin is_hierarchical]} {
      set inside [get_nets [get_full_name $pin]]
      set pin [lindex [get_pins -of_objects $inside -filter "direction == input"] 0]
    }
    lappend pins $pin
  }
  lset arguments $at+1 $pins
  return $arguments
}
if {$view eq "flat"} {
  foreach command {set_input_delay set_output_delay} {
    rename $command flat_$command
    proc $command {args} "flat_$command {*}\[leaf_reference \$args\]"
  }
}

read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Worst path of a query as "slack startpoint endpoint", empty when none.
proc worst {args} {
  set found {}
  set least {}
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$least eq "" || $slack < $least} {
      set least $slack
      set found "$slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
    }
  }
  return $found
}

# SLACK
foreach delay {max min} {
  set path [worst -path_delay $delay]
  puts $out "slack $delay [worst_slack -$delay] [total_negative_slack -$delay] $path"
}

# UNCONSTRAINED ENDPOINTS
check_setup -verbose -unconstrained_endpoints > $work.unconstrained
set handle [open $work.unconstrained]
while {[gets $handle line] >= 0} {
  if {[string match " *" $line]} {
    puts $out "unconstrained [string trim $line]"
  }
}
close $handle

# PARTITION PIN GROUPS
# Grouped by interface, as the partition's SDC budgets them. Internal paths
# run from a register of the partition to another of its registers.
set pin_groups {
  core_in  {in_* ord_head* sync core_reset port_id*}
  core_out {ord_sent_* adm_*}
  bank_out {bank_ce bank_we bank_addr* bank_wdata*}
  bank_in  {bank_rdata*}
  cfg_in   {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_reset}
  cfg_out  {cfg_ack cfg_rdata*}
  mac_out  {mac_valid mac_sof mac_eof mac_err mac_phase mac_data* mac_empty*}
  mac_in   {mac_ready rst_mac_n}
  scan_in  {scan_in* scan_en scan_mode}
  scan_out {scan_out*}
}

proc pins_in {pins instance} {
  set names [lmap pin $pins {get_full_name $pin}]
  lmap at [lsearch -all $names $instance/*] {lindex $pins $at}
}

set blocks {}
if {$view eq "port"} {
  set blocks tfa_port
} elseif {$view eq "flat"} {
  set blocks $partitions
}
if {[llength $blocks]} {
  set clock_pins [all_registers -clock_pins]
  set data_pins [all_registers -data_pins]
}
foreach block $blocks {
  foreach {group patterns} $pin_groups {
    if {$view eq "port"} {
      set pins [get_ports -quiet $patterns]
    } else {
      set pins [get_pins -quiet [lmap pattern $patterns {string cat $block/$pattern}]]
    }
    foreach delay {max min} {
      set path [expr {[llength $pins] ? [worst -through $pins -path_delay $delay] : ""}]
      puts $out "group $block $group $delay $path"
    }
  }
  if {$view eq "port"} {
    set from $clock_pins
    set to $data_pins
  } else {
    set from [pins_in $clock_pins $block]
    set to [pins_in $data_pins $block]
  }
  foreach delay {max min} {
    puts $out "group $block internal $delay [worst -from $from -to $to -path_delay $delay]"
  }
}

# BOUNDARY PATHS
# Paths through the partitions' inputs, through their outputs, and through an
# output and then an input. The first partition pin met on the way in and the
# last on the way out are named by the port's net inside the partition.
proc crossing_net {end direction} {
  set points [get_property $end points]
  set count [llength $points]
  set start [region [get_full_name [get_property $end startpoint]]]
  for {set step 0} {$step < $count} {incr step} {
    set at [expr {$direction eq "in" ? $step : $count - 1 - $step}]
    set pin [[lindex $points $at] pin]
    set inside [region [get_full_name $pin]]
    if {$inside ne "top" && (($direction eq "in" && $inside ne $start) || ($direction eq "out" && $inside eq $start))} {
      return [get_full_name [get_nets -of_objects $pin]]
    }
  }
  return -
}

if {$view eq "flat"} {
  set clock_ports {clk_core clk_cfg mac_clk_in mac_clk_out}
  set inputs {}
  set outputs {}
  foreach instance $partitions {
    foreach pin [get_pins $instance/*] {
      if {[lindex [split [get_full_name $pin] /] end] in $clock_ports} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
  }
  set queries [list into [list -through $inputs] out_of [list -through $outputs] across [list -through $outputs -through $inputs]]
  foreach {kind query} $queries {
    foreach delay {max min} {
      foreach end [find_timing_paths {*}$query -path_delay $delay -group_path_count 100 -endpoint_path_count 1] {
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        set way_in [expr {$kind eq "out_of" ? "-" : [crossing_net $end in]}]
        set way_out [expr {$kind eq "into" ? "-" : [crossing_net $end out]}]
        puts $out "boundary $kind $delay [get_property $end slack] $start $finish $way_out $way_in"
      }
    }
  }
}

# BANK MACROS
# Every input of a fakeram_256x128 is checked against its clk pin.
if {$view ne "port"} {
  foreach macro [get_cells * -filter "ref_name == fakeram_256x128"] {
    set name [get_full_name $macro]
    set clock_pin [get_pins $name/clk]
    set pins [get_pins $name/* -filter "direction == input"]
    set pins [lsearch -all -inline -not -exact $pins $clock_pin]
    puts $out "macro $name [get_property $clock_pin arrival_max_rise] [get_property $clock_pin arrival_min_rise]\
      [worst -to $pins -path_delay min]"
  }
}

# CLOCK ARRIVAL
# Late and early arrival at every register clock pin, from the clock's edge at
# its source port, so the divided clocks count the path through their gates.
# Both ends of every path between clocks go to a report of their own.
if {$view eq "flat"} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      puts $out "register $name [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
    }
  }
  source [file join [file dirname [file normalize [info script]]] arrival_report.tcl]
  set arrival_out [open $work.arrival.txt w]
  puts $arrival_out "mode $::env(FLAT_MODE) corner $::env(FLAT_CORNER)"
  write_arrival $arrival_out [all_clocks]
  close $arrival_out
}

puts $out "end"
close $out
