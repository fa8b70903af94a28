# Timing view of one corner, and the LEF, of the finished partition.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_abstract.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The view starts each clock at its own port. The outside path to mac_clk_in
# is in the top's timing, so the source latency is left out here.
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -library_name tfa_port_$corner $::env(PORT_ABSTRACT)/tfa_port_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PORT_ABSTRACT)/tfa_port.lef
}

# CLOCK LATENCY
# Mean arrival at each clock's registers from its own pin, midway of early
# and late, with the lowest and highest beside it. The top counts its MAC
# budgets from the clk_mac figure, and the integration notes list them all.
set latency [open $::env(PORT_ABSTRACT)/tfa_port_$corner.latency w]
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {![llength $sources] || ![get_property [lindex $sources 0] is_port]} {
    continue
  }
  set times {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    lappend times [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  }
  if {[llength $times]} {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $latency [format "%s %s %d %.1f %.1f %.1f" [get_name $clock] [get_full_name [lindex $sources 0]] \
      [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
close $latency
