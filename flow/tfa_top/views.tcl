# Timing view of one corner, the LEF, and the clock latency at the ports, of
# the finished top.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS
# The source SDC with neither driving cell, which the timing model would
# fold into every arc.
set corner $::env(CORNERS)
set ::clock_tree_built 1
set sdc [open $::env(TOP_SDC)]
set source_text [read $sdc]
close $sdc
set text [regsub -all -line {^set_driving_cell .*$} $source_text ""]
set stripped $::env(TOP_VIEWS)/tfa_top_$corner.sdc
set handle [open $stripped w]
puts $handle $text
close $handle
read_sdc $stripped
set_propagated_clock [all_clocks]

write_timing_model -library_name tfa_top_$corner $::env(TOP_VIEWS)/tfa_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(TOP_VIEWS)/tfa_top.lef
}

# CLOCK LATENCY AT THE PORTS
# For each group of ports: the lowest and highest clock arrival at the
# registers next to them, from the clk_core pin and midway of early and late,
# and the mean that the group's budgets count from. The MAC registers lie
# inside the partitions, behind mac_clk_in and the partition's own tree,
# which its view session measured. The arrivals are taken with the SDC's
# drivers on the ports, as sign-off times them.
foreach line [split $source_text "\n"] {
  if {[string match "set_driving_cell *" $line]} {
    eval $line
  }
}

proc midway {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc register_clock_pins {ports} {
  set found {}
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach end $ends {
      if {[get_property $end is_port]} {
        continue
      }
      set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "name == CLK"]
      if {[llength $clock_pin]} {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  dict values $found
}

set tree {}
set handle [open $::env(PORT_VIEWS)/tfa_port_$corner.latency]
while {[gets $handle line] >= 0} {
  lassign $line clock pin count mean low high
  if {$clock eq "clk_mac"} {
    set tree [list $mean $low $high $count]
  }
}
close $handle
if {![llength $tree]} {
  utl::error FLW 980 "the partition's $corner view gives no clk_mac tree"
}

set groups {
  fabric {clk_core {fab_valid fab_data* fab_sop* fab_eop* fab_ready}}
  sync_pulse {clk_core {sync_pulse}}
  cfg {clk_cfg {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata* cfg_phase}}
}
set out [open $::env(TOP_VIEWS)/tfa_top_$corner.latency w]
foreach {group entry} $groups {
  lassign $entry clock patterns
  set pins [register_clock_pins [get_ports $patterns]]
  if {![llength $pins]} {
    utl::error FLW 981 "no register next to the $group ports"
  }
  set times [lmap pin $pins {midway $pin}]
  puts $out [format "%s %s %d %.1f %.1f %.1f" $group $clock [llength $pins] [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times] [mean_clock_arrival $clock]]
}
lassign $tree tree_mean tree_low tree_high tree_count
for {set port 0} {$port < 4} {incr port} {
  set at [midway [get_pins u_port$port/mac_clk_in]]
  puts $out [format "mac%d clk_mac%d %d %.1f %.1f %.1f" $port $port $tree_count [expr {$at + $tree_low}] \
    [expr {$at + $tree_high}] [expr {$at + $tree_mean}]]
}
close $out
