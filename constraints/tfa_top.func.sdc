# Times in ps, capacitance in fF.

# CLK_CORE
set core_period 677.966
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 20.34 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# CLK_CFG
# The divider is a clock gate on the core network that passes one high phase
# of clk_core in four, so clk_cfg rises on core edges and is defined at the
# gate's output. Synthesis reads the design before it is flattened, where the
# gate has its hierarchical name.
set cfg_gate [get_pins -quiet {u_clocking.u_cfg_gate.u_icg/GCLK}]
if {[llength $cfg_gate] == 0} {
  set cfg_gate [get_pins u_clocking/u_cfg_gate/u_icg/GCLK]
}
create_generated_clock -name clk_cfg -source [get_ports clk_core] -edges {1 2 9} $cfg_gate
set_clock_uncertainty -setup 81.36 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# CLK_MAC0 TO CLK_MAC3
# Each partition's divider gate drives mac_clk_out, which the top joins to the
# partition's mac_clk_in beside it, so clk_macN is defined on that pin.
for {set port 0} {$port < 4} {incr port} {
  create_generated_clock -name clk_mac$port -source [get_ports clk_core] -edges {1 2 5} \
    [get_pins u_port$port/mac_clk_out]
  set_clock_uncertainty -setup 40.68 [get_clocks clk_mac$port]
  set_clock_uncertainty -hold 8 [get_clocks clk_mac$port]
}

# MODE
# Functional mode: the root multiplexer selects clk_core and every divider
# gate follows its enable.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_mode]
  # Scan enable is off in functional mode.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The layout flow leaves scan enable and scan mode free, so that the shift
  # paths get hold repair with the functional ones and the test enables of
  # the clock gates and partitions get a buffer tree, which repair does not
  # build on a constant net. The root multiplexer is held at its select pins
  # instead. Neither port switches at speed (each is held in both modes).
  set_case_analysis 0 [get_pins {u_clocking.u_root_mux.u_inv/A u_clocking.u_root_mux.u_ao/B2}]
  set_false_path -from [get_ports {scan_en scan_mode}]
}

# DERATES
# The bank macros have a typical view only, so they take 10%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
# Both clock pins get the clock driver, scan_clk too though it clocks nothing here.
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

# FABRIC
# The fabric is clocked at the block's own latency, so its budgets count from
# the mean arrival at the ingress registers.
set fabric_inputs [get_ports {fab_valid fab_data* fab_sop* fab_eop*}]
set_input_delay {*}[port_budget clk_core 305 input max] -max $fabric_inputs
set_input_delay {*}[port_budget clk_core 0 input min] -min $fabric_inputs
set_output_delay {*}[port_budget clk_core 340 output max] -max [get_ports fab_ready]
set_output_delay {*}[port_budget clk_core 0 output min] -min [get_ports fab_ready]
set_input_delay {*}[port_budget clk_core 340 input max] -max [get_ports sync_pulse]
set_input_delay {*}[port_budget clk_core 0 input min] -min [get_ports sync_pulse]

# MAC PORTS
# MAC budgets count from the mean arrival at the partition's clk_mac
# registers. Those sit inside the hardened partition, behind its mac_clk_in
# pin, so where the session sees only the partition's timing view each MAC
# gets a virtual clock that stands for them: clk_macN's arrival at
# mac_clk_in, midway of early and late, plus the partition's mean tree from
# that pin, which the clock latency file beside the view gives. Before the
# top's tree the clocks are ideal and the budgets count from the edge.
# In a flat session the registers are in hand and the budgets count from the
# one nearest their mean, since clk_macN is a generated clock whose source
# latency already counts at the port, as for clk_cfg.
# The layout flow holds both corners in one session, where one latency
# cannot serve both: there the budgets count from mac_clk_in itself, with
# the tree of the slow corner taken off the setup budgets and that of the
# fast corner off the hold budgets once the tree is built.
proc partition_mac_tree {library} {
  set path [file rootname [get_property $library filename]].latency
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  foreach line $lines {
    if {[lindex $line 0] eq "clk_mac"} {
      return [lindex $line 3]
    }
  }
  error "$path gives no clk_mac latency"
}

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set partition_views [get_libs -quiet tfa_port_*]
for {set port 0} {$port < 4} {incr port} {
  set mac_outputs [get_ports "mac${port}_valid mac${port}_sof mac${port}_eof mac${port}_err mac${port}_phase mac${port}_data* mac${port}_empty*"]
  set mac_ready [get_ports mac${port}_ready]
  set mac_mean 0.0
  catch {set mac_mean [mean_clock_arrival clk_mac$port]}
  set late_tree 0.0
  set early_tree 0.0
  if {$mac_mean != 0.0} {
    set mac_clock [at_mean_arrival clk_mac$port]
  } elseif {[llength $partition_views] == 1} {
    set latency 0.0
    if {$tree_built} {
      set_propagated_clock [get_clocks "clk_core clk_mac$port"]
      set pin [get_pins u_port$port/mac_clk_in]
      set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
      set latency [expr {$arrival + [partition_mac_tree $partition_views]}]
    }
    create_clock -name clk_mac${port}_registers -period [expr {2 * $core_period}] -waveform [list 0 [expr {$core_period / 2}]]
    set_clock_uncertainty -setup 40.68 [get_clocks clk_mac${port}_registers]
    set_clock_uncertainty -hold 8 [get_clocks clk_mac${port}_registers]
    set_clock_latency -source $latency [get_clocks clk_mac${port}_registers]
    set mac_clock [list -clock clk_mac${port}_registers]
  } else {
    set mac_clock [list -clock clk_mac$port -reference_pin [get_pins u_port$port/mac_clk_in]]
    if {$tree_built && [llength $partition_views] > 1} {
      set late_tree [partition_mac_tree [get_libs tfa_port_slow]]
      set early_tree [partition_mac_tree [get_libs tfa_port_fast]]
    }
  }
  set_output_delay {*}$mac_clock -max [expr {610 - $late_tree}] $mac_outputs
  set_output_delay {*}$mac_clock -min [expr {0 - $early_tree}] $mac_outputs
  set_input_delay {*}$mac_clock -max [expr {745 + $late_tree}] $mac_ready
  set_input_delay {*}$mac_clock -min [expr {0 + $early_tree}] $mac_ready

  # The MAC reset is asynchronous and synchronized inside the partition on
  # clk_mac. The bound keeps its wire within a core period, and hold has no
  # meaning for it. Its delay is on clk_core, the primary clock, as for
  # rst_core_n: on clk_macN the generated clock's source latency counted at
  # the input against a bound that leaves latency out (-165 ps in sign-off
  # on run R26), and sign-off's SDC reader takes no -source_latency_included.
  set_input_delay -clock clk_core 0 [get_ports rst_mac${port}_n]
  set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_mac${port}_n]
  set_false_path -hold -from [get_ports rst_mac${port}_n]
}

# REGISTER PORT
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata* cfg_phase}]
# clk_cfg is a generated clock, which reaches a port with its source latency
# from clk_core already counted, so its budgets keep counting from the
# register nearest its mean in every session.
set cfg_clock [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_clock -max 1356 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0 $cfg_inputs
set_output_delay {*}$cfg_clock -max 1356 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0 $cfg_outputs

# RESETS
# rst_core_n and rst_cfg_n are asynchronous and meet a two-stage synchronizer
# first. The bound keeps their wire within a core period, and hold has no
# meaning for them. Their delay is given on the bare clock, because the
# bound leaves clock latency out while a reference pin's latency would still
# count at the input (-393 ps at the synchronizer after the tree of run R22).
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_cfg 0 [get_ports rst_cfg_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# SCAN PORTS
# Every chain's ends pass a gate that scan_en opens, so with scan_en held low
# the scan pins are constant here and their wires are timed in shift mode.
set_input_delay {*}[port_budget clk_core 200 input max] -max [get_ports {scan_in* scan_en}]
set_input_delay {*}[port_budget clk_core 0 input min] -min [get_ports {scan_in* scan_en}]
set_output_delay {*}[port_budget clk_core 200 output max] -max [get_ports scan_out*]
set_output_delay {*}[port_budget clk_core 0 output min] -min [get_ports scan_out*]
if {[info exists ::env(SCAN_EN_FREE)]} {
  # The layout flow leaves scan_en free for the shift paths' hold repair, which
  # would also give the chain ends functional setup paths across the die that
  # the gates block in both sign-off modes. Their setup is left out here.
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}
