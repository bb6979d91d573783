source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name rx_clk -period 1551.5 [get_ports rx_clk]
create_clock -name core_clk -period 888.8 [get_ports core_clk]
set_clock_uncertainty -setup 46.6 [get_clocks rx_clk]
set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks {rx_clk core_clk}]

# MODE
# Functional mode: the rx_clk mux passes rx_clk and every clock gate
# follows its functional enable.
set_case_analysis 0 [get_ports test_mode]
# Every scan flop takes D in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The tester stops scan_clk in functional mode.
set_case_analysis 0 [get_ports scan_clk]
# The tester holds the scan inputs in functional mode.
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] lta_lane.common.sdc]

# LANE INPUT, SOUTH EDGE (rx_clk)
# The top's budget of 620 ps at its port plus 30 ps for the short feed
# from the top's south edge to the lane pin above it. These inputs count
# from the rx_clk pin, not from the mean arrival at the registers,
# because the top reads the lane as a macro and times them against the
# pin. The lane's own hold repair then covers its rx_clk tree.
set rx_inputs [get_ports {rx_data[*] rx_valid}]
set_input_delay -clock rx_clk -max 650 $rx_inputs
set_input_delay -clock rx_clk -min 0 $rx_inputs

# NORTH EDGE (core_clk)
# Every north pin is registered beside the pin on both sides of the
# boundary. Of the 862 ps left after uncertainty, the lane keeps 312 ps for
# its register beside the pin, and the top gets 550 ps for its register,
# the wire down to the pin and up to 100 ps of skew across the hierarchy.
set core_reference [at_mean_arrival core_clk]
set core_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set core_outputs [get_ports {lane_valid lane_data[*] lane_tag[*] lane_event[*] lane_idle cfg_ack cfg_err cfg_rdata[*]}]
set_input_delay {*}$core_reference -max 550 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 550 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# SCAN OUTPUTS
# scan_out is held low outside test mode. The output delay only names the
# clock of each chain's last flop, for the arcs of the lane's views.
set_output_delay 0 -clock rx_clk [get_ports {scan_out[0]}]
set_output_delay 0 -clock core_clk [get_ports {scan_out[1]}]

# RESETS
# The raw resets are asserted asynchronously and released through the
# reset synchronizer of each domain. The input delay only names the
# clock of each source, and the bound below replaces the clock check.
set_input_delay 0 -clock rx_clk [get_ports rx_rst_n]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
# Raw reset into the synchronizers of both domains, bounded like a crossing.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {rx_rst_n core_rst_n}]
# Asynchronous assertion has no hold requirement.
set_false_path -hold -from [get_ports {rx_rst_n core_rst_n}]

# CLOCK DOMAIN CROSSINGS
# rx_clk and core_clk are asynchronous. Every path between them ends in a
# two-flop synchronizer or is a quasi-static field qualified by one, so it
# is bounded to one core_clk period of data delay.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# Same bound from core_clk into rx_clk (configuration fields, read pointer).
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# SCAN FLOP SCAN INPUTS
# A netlist from before scan insertion has no scan flop.
set scan_shift_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SI"]
if {[llength $scan_shift_pins] > 0} {
  # With scan_en low every scan flop takes D and never samples SI, which
  # scripts/prove_scan_select.sh proves from the cells' Liberty functions.
  set_false_path -to $scan_shift_pins
}
