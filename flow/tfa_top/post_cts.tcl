# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# PARTITION BRANCHES
source $::env(TOP_FLOW_DIR)/partition_branches.tcl

# DIVIDER ENABLE
# The tree builder balances the registers behind the clk_cfg gate against the
# rest, so the gate's clock pin is reached several hundred ps before the
# core registers, and the divider registers that make its enable launch that
# much later (R19 to R21: -523 to -693 ps at the gate's ENA after repair,
# CTS-0927). Those registers run on clk_net in the RTL, and they now take
# their clock from the gate's own leaf net, next to which they are placed.
# Their inputs from later registers then get hold repair below.
set cfg_gate_clock [get_nets -of_objects [get_pins u_clocking.u_cfg_gate.u_icg/CLK]]
set cfg_gate_net [[ord::get_db_block] findNet [get_full_name $cfg_gate_clock]]
foreach pattern {u_clocking.divide_count* u_clocking.divide_hold* u_clocking.sync_divider*} {
  foreach cell [get_cells $pattern] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    set iterm [$inst findITerm CLK]
    set old [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $cfg_gate_net
    utl::info FLW 952 "divider register [get_full_name $cell]: clock from $old to [$cfg_gate_net getName]"
  }
}
estimate_parasitics -placement

# BANK CLOCKS
source $::env(TOP_FLOW_DIR)/bank_clocks.tcl

# GATE CLOCKS
source $::env(TOP_FLOW_DIR)/gate_clocks.tcl

# CLOCK ARRIVAL
foreach clock {clk_core clk_cfg} {
  utl::info FLW 940 [format "%s: mean arrival %.1f ps at the slow corner" $clock [mean_clock_arrival $clock slow]]
}

# REPAIR
# Setup only: hold waits for global route. On R36 the hold repair here padded
# the paths from clk_core's counters to their clk_cfg read registers with ten
# buffers (about 400 ps at the slow corner) on the placement's estimate of
# the two trees, and on the routed trees those paths kept +202 ps of hold and
# missed setup by 199 ps. Global route gives the trees their wires, and its
# repair takes setup and hold together.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
