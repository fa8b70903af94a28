# Times in ps, capacitance in fF.

# CLK_CORE
set core_period 677.966
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 20.34 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# DIVIDED CLOCKS
# clk_mac and clk_cfg each come from a divider gate on the core network, which
# passes one high phase of clk_core in two or four, so they rise on clk_core
# edges and stay high for half a core period. Each reaches the partition one
# gate after clk_core does: clk_cfg from the top's divider, clk_mac from the
# partition's own, out on mac_clk_out and back in on mac_clk_in, which the top
# joins beside the partition. Their source latency is that path, early and
# late in ps, as the layout measures it from the clk_core port to mac_clk_out,
# plus 2 ps for the join.
# Sign-off reads one corner at a time and takes that corner's figures. The
# layout flow holds both corners in one session, so setup takes the slow
# corner's and hold the fast corner's. Before the tree is built every clock is
# ideal, and the trees are built to end together, so the latency stands only
# once the tree exists.
set gate_latency {slow {99 114} typical {76 87} fast {59 67}}
set role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : ""}]

# CLK_MAC
create_clock -name clk_mac -period 1355.932 -waveform {0 338.983} [get_ports mac_clk_in]
set_clock_uncertainty -setup 40.68 [get_clocks clk_mac]
set_clock_uncertainty -hold 8 [get_clocks clk_mac]

# The gate's output leaves on mac_clk_out as a forwarded clock, the one that
# the top defines as clk_macN there.
create_generated_clock -name clk_mac_out -source [get_ports clk_core] -edges {1 2 5} [get_ports mac_clk_out]

# CLK_CFG
create_clock -name clk_cfg -period 2711.864 -waveform {0 338.983} [get_ports clk_cfg]
set_clock_uncertainty -setup 81.36 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# Source latency of both
set divided [get_clocks {clk_mac clk_cfg}]
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -source 0 $divided
} elseif {[dict exists $gate_latency $role]} {
  lassign [dict get $gate_latency $role] early late
  set_clock_latency -source -early $early $divided
  set_clock_latency -source -late $late $divided
} else {
  lassign [dict get $gate_latency slow] early late
  set_clock_latency -source -max -early $early $divided
  set_clock_latency -source -max -late $late $divided
  lassign [dict get $gate_latency fast] early late
  set_clock_latency -source -min -early $early $divided
  set_clock_latency -source -min -late $late $divided
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# SCAN CONTROL
# Functional mode: every divider gate and scan flop works as in the design.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_mode]
  # Scan enable is off in functional mode.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The layout flow leaves scan enable and scan mode free, so that the shift
  # paths get hold repair with the functional ones and the test enables of
  # the clock gates get a buffer tree, which repair does not build on a
  # constant net (P14: 59 of those pins over the slew limit in sign-off).
  # Neither switches at speed (each is held in both modes), so their trees
  # are built for slew alone.
  set_false_path -from [get_ports {scan_en scan_mode}]
}

# DRIVERS AND LOADS
# Clocks come from a leaf buffer of the top's tree, data from top buffers and flops.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk_core clk_cfg mac_clk_in}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]
set_load 4 [get_ports mac_clk_out]

# The top's receivers want sharp edges, and the scan outputs in particular
# start at flops far from their pins.
set_max_transition 100 [get_ports {ord_sent_* adm_* bank_ce bank_we bank_addr* bank_east_* bank_wdata* cfg_ack cfg_rdata* mac_valid mac_sof mac_eof mac_err mac_phase mac_data* mac_empty* scan_out*}]

source /opt/signoff/sdc.tcl

# CORE INPUTS
# Distribution registers, tracker and admission in the top launch these. The top
# gives each a clock-to-output of at most 60 ps, at most 200 um of buffered wire
# (150 ps) and 120 ps of skew between the levels, so they are due 330 ps after
# the mean clock of the partition. The least is a fast-corner clock-to-output.
# port_id is tied in the top and gets the same budget.
set core_inputs [get_ports {in_* ord_head* sync core_reset port_id*}]
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 330 $core_inputs
set_input_delay {*}$core_clock -min 20 $core_inputs

# CORE OUTPUTS
# The admission unit and tracker in the top read these in flops of their own,
# with the same wire and skew as the inputs.
set core_outputs [get_ports {ord_sent_* adm_*}]
set_output_delay {*}$core_clock -max 330 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# BANK
# Write side: 120 ps of top wire to the macro, its 55 ps setup (derated), and the
# 80 ps by which the top clocks the bank ahead of the partition at the slow
# corner. The minimum output delay is the macro's hold (55 ps derated) less the
# 40 ps lead at the fast corner, plus 5 ps for flat timing, so that hold into
# the macros is repaired here.
set bank_outputs [get_ports {bank_ce bank_we bank_addr* bank_east_* bank_wdata*}]
set_output_delay {*}$core_clock -max 255 $bank_outputs
set_output_delay {*}$core_clock -min -20 $bank_outputs

# Read side: the macro's clock-to-output (240 ps derated) and 120 ps of top wire,
# with the bank's clock lead kept as margin. At the least it is 90% of 218 ps,
# less the 40 ps lead at the fast corner.
set bank_inputs [get_ports bank_rdata*]
set_input_delay {*}$core_clock -max 360 $bank_inputs
set_input_delay {*}$core_clock -min 150 $bank_inputs

# MAC
# The top's port budgets (610 ps out, 745 ps in) plus up to 250 um of buffered
# wire (200 ps) from the east edge to the port buffers at the die edge.
set mac_outputs [get_ports {mac_valid mac_sof mac_eof mac_err mac_phase mac_data* mac_empty*}]
set mac_clock [at_mean_arrival clk_mac]
set_output_delay {*}$mac_clock -max 810 $mac_outputs
set_output_delay {*}$mac_clock -min 0 $mac_outputs
set_input_delay {*}$mac_clock -max 945 [get_ports mac_ready]
set_input_delay {*}$mac_clock -min 0 [get_ports mac_ready]

# Asynchronous MAC reset, synchronized inside on clk_mac. The bound keeps the
# wire to the first synchronizer stage within a core period, and hold has no
# meaning for it.
set_input_delay {*}$mac_clock 0 [get_ports rst_mac_n]
set_max_delay -ignore_clock_latency 677.966 -from [get_ports rst_mac_n]
set_false_path -hold -from [get_ports rst_mac_n]

# CFG
# The register bus from the top's cfg unit in the south band crosses up to
# 600 um of the die (about 400 ps buffered), which leaves the partition most of
# the clk_cfg period.
set cfg_clock [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_clock -max 1100 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_reset}]
set_input_delay {*}$cfg_clock -min 20 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_reset}]
set_output_delay {*}$cfg_clock -max 1100 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg_clock -min 0 [get_ports {cfg_ack cfg_rdata*}]

# SCAN PORTS
# Scan data is static in functional mode, but the chains run on the core tree.
set_input_delay {*}$core_clock -max 330 [get_ports {scan_in* scan_mode scan_en}]
set_input_delay {*}$core_clock -min 20 [get_ports {scan_in* scan_mode scan_en}]
set_output_delay {*}$core_clock -max 330 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]
