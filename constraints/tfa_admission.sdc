# Times in ps.

# CLK
create_clock -name clk -period 677.966 [get_ports clk]
set_clock_uncertainty -setup 20.34 [get_clocks clk]

# INPUTS AND OUTPUTS
# Every port is timed against clk with no external delay, so only the
# module's own logic counts.
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
