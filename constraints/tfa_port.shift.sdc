# Times in ps, capacitance in fF.

# SCAN_CLK
# In shift mode the top's root multiplexer puts scan_clk on the core network
# and scan_mode forces every divider gate on. scan_clk then reaches clk_core,
# clk_cfg through the top's divider gate, and mac_clk_in through the
# partition's own gate and the top's join. The last two come one gate later,
# with the source latency of functional mode by corner, and since a source
# latency stands on a clock they are named apart: scan_clk_cfg and
# scan_clk_mac are scan_clk with that delay, timed with it as one clock.
create_clock -name scan_clk -period 5000 [get_ports clk_core]
create_clock -name scan_clk_cfg -period 5000 [get_ports clk_cfg]
create_clock -name scan_clk_mac -period 5000 [get_ports mac_clk_in]

# The divider gate is held open, so mac_clk_out carries scan_clk itself on to
# the top's join, and it is a clock here as in functional mode.
create_generated_clock -name scan_clk_out -source [get_ports clk_core] -divide_by 1 [get_ports mac_clk_out]
set_clock_uncertainty -setup 150 [get_clocks {scan_clk scan_clk_cfg scan_clk_mac scan_clk_out}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk scan_clk_cfg scan_clk_mac scan_clk_out}]

set gate_latency {slow {99 114} typical {76 87} fast {59 67}}
set role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : ""}]
set gated [get_clocks {scan_clk_cfg scan_clk_mac}]
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -source 0 $gated
} elseif {[dict exists $gate_latency $role]} {
  lassign [dict get $gate_latency $role] early late
  set_clock_latency -source -early $early $gated
  set_clock_latency -source -late $late $gated
} else {
  lassign [dict get $gate_latency slow] early late
  set_clock_latency -source -max -early $early $gated
  set_clock_latency -source -max -late $late $gated
  lassign [dict get $gate_latency fast] early late
  set_clock_latency -source -min -early $early $gated
  set_clock_latency -source -min -late $late $gated
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# SCAN CONTROL
# Shift mode: divider gates forced on, every flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
# Scan enable is held on for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core clk_cfg mac_clk_in}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]
set_load 4 [get_ports mac_clk_out]

# The top's receivers want sharp edges, and the scan outputs in particular
# start at flops far from their pins.
set_max_transition 100 [get_ports {ord_sent_* adm_* bank_ce bank_we bank_addr* bank_east_* bank_wdata* cfg_ack cfg_rdata* mac_valid mac_sof mac_eof mac_err mac_phase mac_data* mac_empty* scan_out*}]

source /opt/signoff/sdc.tcl

# PORTS
# Every flop of the chip shifts on scan_clk, the top's too, so every port is
# timed against it. The scan pins pass straight through the top from the die,
# and 40% of the period each way leaves the top and the tester most of it.
set scan_clock [at_mean_arrival scan_clk]
set inputs [get_ports {in_* ord_head* sync core_reset port_id* mac_ready cfg_req cfg_write cfg_addr* cfg_wdata* cfg_reset scan_in* scan_mode scan_en}]
set_input_delay {*}$scan_clock -max 2000 $inputs
set_input_delay {*}$scan_clock -min 20 $inputs
set outputs [get_ports {ord_sent_* adm_* bank_ce bank_we bank_addr* bank_east_* bank_wdata* cfg_ack cfg_rdata* mac_valid mac_sof mac_eof mac_err mac_phase mac_data* mac_empty* scan_out*}]
set_output_delay {*}$scan_clock -max 2000 $outputs
set_output_delay {*}$scan_clock -min 0 $outputs

# The bank macros shift on scan_clk as well, and their read data changes no
# sooner after it than in functional mode.
set_input_delay {*}$scan_clock -max 2000 [get_ports bank_rdata*]
set_input_delay {*}$scan_clock -min 150 [get_ports bank_rdata*]

# The MAC reset stays asynchronous in shift mode, with the bound of functional mode.
set_input_delay {*}$scan_clock 0 [get_ports rst_mac_n]
set_max_delay -ignore_clock_latency 677.966 -from [get_ports rst_mac_n]
set_false_path -hold -from [get_ports rst_mac_n]
