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

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers. The fabric is
# built to this block's clock latency, so with one corner loaded, as sign-off
# times each corner, a budget counts from that mean itself, and on-chip
# variation falls on this block's own register alone. An input's data leaves
# the fabric at the mean, so the mean adds to its delay; an output's is
# taken at the mean, so the mean comes off its delay. Before the tree the
# mean is 0.
# With several corners loaded (the layout flow) no one number serves them
# all, and a budget counts from the register nearest the mean, whose clock
# path then takes the derates as well. On run R38, timed one corner a
# session on sign-off's parasitics, that register's late arrival at SS came
# 63 ps after the mean there (setup) and its early arrival at FF 40 ps
# before it (hold). So an input's budget there gives back that share, taken
# at the corner that binds: for setup the latest mean against the register's
# latest arrival, for hold the earliest against its earliest. Outputs keep
# the register's timing in the flow, which is stricter.
proc port_budget {clock delay side bound} {
  set sign [expr {$side eq "output" ? -1 : 1}]
  if {![catch {mean_clock_arrival $clock} mean]} {
    return [list -clock $clock [expr {$delay + $sign * $mean}]]
  }
  set reference [at_mean_arrival $clock]
  if {$side eq "output"} {
    return [list {*}$reference $delay]
  }
  set pin [lindex $reference end]
  set means [lmap corner [sta::corners] {mean_clock_arrival $clock [$corner name]}]
  if {$bound eq "max"} {
    set share [expr {[get_property $pin arrival_max_rise] - [tcl::mathfunc::max {*}$means]}]
    return [list {*}$reference [expr {$delay - $share}]]
  }
  set share [expr {[tcl::mathfunc::min {*}$means] - [get_property $pin arrival_min_rise]}]
  return [list {*}$reference [expr {$delay + $share}]]
}

# PORTS
# Every flop shifts on scan_clk, so every port that reaches one is timed
# against it. 40% of the period each way leaves the tester most of it.
set inputs [get_ports {fab_valid fab_data* fab_sop* fab_eop* sync_pulse mac*_ready cfg_req cfg_write cfg_addr* cfg_wdata* scan_in*}]
set_input_delay {*}[port_budget scan_clk 2000 input max] -max $inputs
set_input_delay {*}[port_budget scan_clk 0 input min] -min $inputs
set_output_delay {*}[port_budget scan_clk 2000 output max] -max [all_outputs]
set_output_delay {*}[port_budget scan_clk 0 output min] -min [all_outputs]

# RESETS
# The resets stay asynchronous in shift mode, with the bound of functional
# mode. Their delay is on the bare clock, because the bound leaves clock
# latency out while a reference pin's latency would still count at the input
# (-694 ps at the core reset synchronizer on the routed top, run R26).
set resets [get_ports {rst_core_n rst_cfg_n rst_mac*_n}]
set_input_delay -clock scan_clk 0 $resets
set_max_delay -ignore_clock_latency $core_period -from $resets
set_false_path -hold -from $resets
