source /opt/signoff/sdc.tcl

# CLOCKS
# In shift mode the top's core_clk mux passes scan_clk, so the lane's
# core_clk pin carries the same clock as its scan_clk pin.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Shift mode: the rx_clk mux passes scan_clk and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]
# The PHY clock does not reach the logic while test_mode selects scan_clk.
set_case_analysis 0 [get_ports rx_clk]


# RESETS
# The tester holds every raw reset high during shift. The reset
# synchronizers are off the chains, and test_mode holds their outputs
# inactive.
set_case_analysis 1 [get_ports {rx_rst_n core_rst_n}]

# SCAN FLOP DATA INPUTS
# A netlist from before scan insertion has no scan flop.
set scan_data_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == D"]
if {[llength $scan_data_pins] > 0} {
  # With scan_en high every scan flop takes SI and never samples D, which
  # scripts/prove_scan_select.sh proves from the cells' Liberty functions.
  set_false_path -to $scan_data_pins
}

source [file join [file dirname [info script]] lta_lane.common.sdc]

set scan_reference [at_mean_arrival scan_clk]

# SCAN PORTS
# The top's scan budget of 3.0 ns plus 300 ps for the top's buffered
# route between its west-edge scan pins and the lane's north edge.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$scan_reference -max 3300 $scan_inputs
set_input_delay {*}$scan_reference -min 0 $scan_inputs
set_output_delay {*}$scan_reference -max 3300 $scan_outputs
set_output_delay {*}$scan_reference -min 0 $scan_outputs

# OTHER PORTS
# The tester drives and strobes every other pin on scan_clk during shift,
# with the scan budget.
set other_inputs [get_ports {rx_data[*] rx_valid cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set other_outputs [get_ports {lane_valid lane_data[*] lane_tag[*] lane_event[*] lane_idle cfg_ack cfg_err cfg_rdata[*]}]
set_input_delay {*}$scan_reference -max 3300 $other_inputs
set_input_delay {*}$scan_reference -min 0 $other_inputs
set_output_delay {*}$scan_reference -max 3300 $other_outputs
set_output_delay {*}$scan_reference -min 0 $other_outputs
