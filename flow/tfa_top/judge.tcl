source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

source $::env(TOP_FLOW_DIR)/ideal_clock_pins.tcl

# CONGESTION
set reports $::env(REPORTS_DIR)
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $reports/3_judge_congestion.rpt -allow_congestion
estimate_parasitics -global_routing

# TIMING
report_worst_slack -max -digits 1 > $reports/3_judge_timing.rpt
report_worst_slack -min -digits 1 >> $reports/3_judge_timing.rpt
report_tns -digits 1 >> $reports/3_judge_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $reports/3_judge_timing.rpt
report_design_area >> $reports/3_judge_timing.rpt

write_db $::env(RESULTS_DIR)/3_judge.odb
