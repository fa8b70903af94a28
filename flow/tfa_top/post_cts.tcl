# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# CLOCK ARRIVAL
foreach clock {clk_core clk_cfg} {
  utl::info FLW 940 [format "%s: mean arrival %.1f ps at the slow corner" $clock [mean_clock_arrival $clock slow]]
}

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
