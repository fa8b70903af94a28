source $::env(TOP_FLOW_DIR)/ideal_clock_pins.tcl

# The detailed placement stage does not name the cells kept out of the
# layout, so repair here would take them.
set_dont_use $::env(DONT_USE_CELLS)

# SETUP REPAIR
# The top's paths are mostly wires between the central band and the far
# slices, which the slew repair before this buffers as chains. Setup is
# repaired here on placement wires, so that the placed design is judged with
# its buffering and the clock tree starts from it. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
source $::env(TOP_FLOW_DIR)/port_buffers.tcl
detailed_placement
optimize_mirroring
utl::info FLW 931 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# The ideal latency of the clock gates ends with placement.
unset_clock_latency $clock_gate_pins
