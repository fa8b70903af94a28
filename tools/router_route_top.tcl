# Repair of the top on its routed wires, sourced right after detailed
# routing (POST_DETAIL_ROUTE_TCL, given by tools.mk).
#
# The first routed top (run R24) had 898 pins over the 320 ps slew limit and
# hold misses at 228 endpoints at the slow corner in sign-off, all of them
# met on the global-route estimate that the last repair had used. laypnr's
# repair_routed_timing extracts the routed wires, repairs limits, hold and
# setup on them, routes the changes and keeps a round only if it gains.
# With 5 ps of hold in hand, R26 still missed hold by 4.4 ps at the fast
# corner in sign-off on 43 fabric inputs, so 10 ps are kept. An ECO on the
# repaired wires follows (flow/tfa_top/routed_eco.tcl).
source [file join [file dirname [file normalize [info script]]] .. flow cut_resistance.tcl]
source [file join [file dirname [file normalize [info script]]] router_repair.tcl]
repair_routed_timing -rounds 3 -hold_margin 10 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
source [file join [file dirname [file normalize [info script]]] .. flow tfa_top routed_eco.tcl]
