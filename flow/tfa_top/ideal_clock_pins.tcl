# IDEAL CLOCK PINS
# Before the tree is built the clock nets are unbuffered, and their slew at
# the macros' clock pins (6.8 ns at the partitions') runs the partitions'
# clock-to-output tables far past their range, 380 ps too late at bank_addr
# (run R14). Until the tree exists those pins get the slew of a built tree,
# in every stage that times the placement.
set ideal_clock_pins [get_pins {u_port*/clk_core u_port*/clk_cfg u_port*/mac_clk_in *.u_macro/clk}]
foreach corner {slow fast} {
  set_assigned_transition -scene $corner 50 $ideal_clock_pins
}

# CLOCK GATES
# After the tree the divider registers that make the clk_cfg gate's enable
# take their clock from the gate's own branch (post_cts.tcl). Before it, the
# repairs time each gate's enable against the tree to come, with the gate at
# the root and the registers at the leaves, and placement repair took that
# enable for its worst end (-393 ps on R26's placement) and stopped early.
# The gates' clock pins are held to the ideal edge until the tree is built.
set clock_gate_pins [get_pins {u_clocking.u_core_gate.u_icg/CLK u_clocking.u_cfg_gate.u_icg/CLK}]
set_clock_latency 0 $clock_gate_pins
