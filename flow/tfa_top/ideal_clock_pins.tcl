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
