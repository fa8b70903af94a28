# Times in ps, capacitance in fF.

# SCAN_CLK
# In shift mode the root multiplexer puts scan_clk on the core network, and
# scan_mode forces every divider gate on, the partitions' included, so scan_clk
# alone clocks every flop and bank macro.
set core_period 677.966
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 150 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Shift mode: every flop takes its scan input and the divider counters hold.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
# The bank macros have a typical view only, so they take 10%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
# Both clock pins get the clock driver, clk_core too though it clocks nothing here.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core scan_clk}]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS
# Every flop shifts on scan_clk, so every port that reaches one is timed
# against it. 40% of the period each way leaves the tester most of it.
set scan_clock [at_mean_arrival scan_clk]
set inputs [get_ports {fab_valid fab_data* fab_sop* fab_eop* sync_pulse mac*_ready cfg_req cfg_write cfg_addr* cfg_wdata* scan_in*}]
set_input_delay {*}$scan_clock -max 2000 $inputs
set_input_delay {*}$scan_clock -min 0 $inputs
set_output_delay {*}$scan_clock -max 2000 [all_outputs]
set_output_delay {*}$scan_clock -min 0 [all_outputs]

# RESETS
# The resets stay asynchronous in shift mode, with the bound of functional
# mode. Their delay is on the bare clock, because the bound leaves clock
# latency out while a reference pin's latency would still count at the input
# (-694 ps at the core reset synchronizer on the routed top, run R26).
set resets [get_ports {rst_core_n rst_cfg_n rst_mac*_n}]
set_input_delay -clock scan_clk 0 $resets
set_max_delay -ignore_clock_latency $core_period -from $resets
set_false_path -hold -from $resets
