# Run as: gatesyn tools/synth.tcl, with the settings in the environment (tools/tools.mk).

set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first Liberty file sets the time unit (ps), so the macro's view (ns) comes last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
foreach pattern $::env(SYNTH_DONT_USE) {
  set_dont_use -quiet $pattern
}

# REGISTERS
# Registers keep their names and their polarity, so that the sign-off RTL check
# and the equivalence checker pair them with the RTL, and constant or equal
# registers (counters cleared alike, the divider enable) are not merged away.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# The tail rows, staging and read buffer are register arrays of several kilobits.
set_memory_limit 65536
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)

# The run that gives the area of each unit keeps the modules named here.
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}
link_design

# The always-enabled clock gate is constant logic to the optimizer.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# CONSTRAINTS
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# RESULTS
write_netlist $out/$::env(SYNTH_TOP).v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
report_estimate -path_count 4 > $out/estimate.rpt
