# Clock arrival at the registers of the routed partition, one mode and corner
# a session.

# LIBRARIES AND LAYOUT
foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}
read_db $::env(ARRIVAL_DB)

# CONSTRAINTS
# The SDC takes the divided clocks' source latency of this corner from
# SIGNOFF_ROLE once the tree is built.
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $::env(ARRIVAL_CORNER)
read_sdc $::env(ARRIVAL_SDC)
read_spef $::env(ARRIVAL_SPEF)
set_propagated_clock [all_clocks]

set out [open $::env(ARRIVAL_OUT) w]
puts $out "mode $::env(ARRIVAL_MODE) corner $::env(ARRIVAL_CORNER)"

source [file join [file dirname [file normalize [info script]]] arrival_report.tcl]

# DOMAINS
# Only clocks defined on a port with registers behind them count. The clock
# written on mac_clk_out reaches a port alone.
set port_clocks {}
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] && [get_property [lindex $sources 0] is_port]} {
    lappend port_clocks $clock
  }
}
write_arrival $out $port_clocks
close $out
