# the added logic alone, between flops of the 1.0 netlist
# the uncertainty adds the skew between leaves of the register block to the flow's 27 ps
create_clock -name core_clk -period 700 [get_ports clk]
set_clock_uncertainty -setup 80 [get_clocks core_clk]
set_timing_derate -late 1.05

# flop outputs on every input but the old next state of read_hold, which arrives late
set_input_delay 120 -clock core_clk [get_ports -filter "direction == in && name != clk"]
set_input_delay 450 -clock core_clk [get_ports read_hold_d*]
set_output_delay 40 -clock core_clk [get_ports read_hold_eco_d*]
