# Repair of the partition on its routed wires, sourced right after detailed
# routing (POST_DETAIL_ROUTE_TCL, given by tools.mk).
#
# Run P12 met every limit on the global-route estimate of its last repair,
# and sign-off then found 34 pins over the 320 ps slew limit on the routed
# wires (the test-enable pins of the tail unit's clock gates, up to 356 ps).
# laypnr's repair_routed_timing extracts the routed wires, repairs limits,
# hold and setup on them, routes the changes and keeps a round only if it
# gains. Hold keeps 8 ps in hand, since hold inside a partition reads a few
# ps worse in flat timing than in the partition alone.
source [file join [file dirname [file normalize [info script]]] .. flow cut_resistance.tcl]
repair_routed_timing -rounds 3 -setup_margin 5 -hold_margin 8 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
