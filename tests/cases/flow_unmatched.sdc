source constraints/lta_lane.func.sdc

# A port that the lane does not have
set_input_delay 0 -clock core_clk [get_ports cfg_strobe]
