# SETUP REPAIR AT PLACEMENT
# The partition's flow repaired setup only once the tree was built, so its
# placement was judged without any: -206.9 ps on global route wires (P15),
# on the fill-offset loop of the packing lanes and the scheduler's order
# checks, where the routed partition met setup with +6.7 ps. Setup is now
# repaired on placement wires, as at the top, so that the placed partition is
# judged with its repair and the tree starts from it. Hold waits for the
# tree, and port budgets are timed again once the tree exists (post_cts.tcl).

# The detailed placement stage does not name the cells kept out of the
# layout, so repair here would take them.
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 20
detailed_placement
optimize_mirroring
utl::info FLW 932 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
