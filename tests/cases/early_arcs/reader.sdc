create_clock -name clk -period 500 [get_ports clk]
set_output_delay 0 -clock clk [get_ports po]
set_load 4 [all_outputs]
