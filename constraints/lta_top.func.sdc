source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 888.8 [get_ports core_clk]
create_clock -name trace_clk -period 1250 [get_ports trace_clk]
create_clock -name pclk -period 5000 [get_ports pclk]
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name rx_clk_$lane -period 1551.5 [get_ports rx_clk_$lane]
}
set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -setup 37.5 [get_clocks trace_clk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -setup 46.6 [get_clocks rx_clk_*]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: every clock mux passes its functional clock and every
# clock gate follows its functional enable.
set_case_analysis 0 [get_ports test_mode]
# Every scan flop takes D in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The tester stops scan_clk in functional mode.
set_case_analysis 0 [get_ports scan_clk]
# The tester holds the scan inputs in functional mode.
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] lta_top.common.sdc]

# LANE INPUTS, SOUTH EDGE (rx_clk_N)
for {set lane 0} {$lane < 8} {incr lane} {
  set rx_reference [at_mean_arrival rx_clk_$lane]
  set rx_inputs [get_ports "rx_data_$lane\[*\] rx_valid_$lane"]
  set_input_delay {*}$rx_reference -max 620 $rx_inputs
  set_input_delay {*}$rx_reference -min 0 $rx_inputs
}

# TRACE PORT, NORTH EDGE (trace_clk)
set trace_reference [at_mean_arrival trace_clk]
set_input_delay {*}$trace_reference -max 625 [get_ports trace_ready]
set_input_delay {*}$trace_reference -min 0 [get_ports trace_ready]
set_output_delay {*}$trace_reference -max 625 [get_ports {trace_data[*] trace_valid}]
set_output_delay {*}$trace_reference -min 0 [get_ports {trace_data[*] trace_valid}]

# TRIGGER, WEST EDGE (core_clk)
set core_reference [at_mean_arrival core_clk]
set_input_delay {*}$core_reference -max 400 [get_ports arm_in]
set_input_delay {*}$core_reference -min 0 [get_ports arm_in]
set_output_delay {*}$core_reference -max 400 [get_ports trig_out]
set_output_delay {*}$core_reference -min 0 [get_ports trig_out]

# APB, WEST EDGE (pclk)
set apb_reference [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_reference -max 2750 $apb_inputs
set_input_delay {*}$apb_reference -min 0 $apb_inputs
set_output_delay {*}$apb_reference -max 2750 $apb_outputs
set_output_delay {*}$apb_reference -min 0 $apb_outputs

# SCAN OUTPUTS
# The output delay only names the clock of each chain's last flop: the
# lanes' chains (rx_clk_N, core_clk), then the top's own four.
for {set lane 0} {$lane < 8} {incr lane} {
  set_output_delay 0 -clock rx_clk_$lane [get_ports "scan_out\[[expr {2 * $lane}]\]"]
  set_output_delay 0 -clock core_clk [get_ports "scan_out\[[expr {2 * $lane + 1}]\]"]
}
set_output_delay 0 -clock core_clk [get_ports {scan_out[16] scan_out[17]}]
set_output_delay 0 -clock trace_clk [get_ports {scan_out[18]}]
set_output_delay 0 -clock pclk [get_ports {scan_out[19]}]
# scan_out carries the last flop of each chain, which nothing samples in
# functional mode. The shift mode times it against scan_clk.
set_false_path -to [get_ports {scan_out[*]}]

# RESETS
# The raw resets are asserted asynchronously and released through the
# reset synchronizer of each domain. The input delay only names the
# clock of each source, and the bound below replaces the clock check.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock trace_clk [get_ports trace_rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
for {set lane 0} {$lane < 8} {incr lane} {
  set_input_delay 0 -clock rx_clk_$lane [get_ports rx_rst_n_$lane]
}
set raw_resets [get_ports {core_rst_n trace_rst_n presetn rx_rst_n_*}]
# Raw resets into the synchronizers of every domain they clear, bounded
# like a crossing.
set_max_delay 888.8 -ignore_clock_latency -from $raw_resets
# Asynchronous assertion has no hold requirement.
set_false_path -hold -from $raw_resets

# CLOCK DOMAIN CROSSINGS
# core_clk, trace_clk and pclk are asynchronous. Every path between them
# ends in a two-flop synchronizer or is data held stable under a
# synchronized handshake or Gray pointer, so it is bounded to one core_clk
# period of data delay. Trace FIFO, core_clk to trace_clk:
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks trace_clk]
# Trace FIFO read pointer, trace_clk to core_clk.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks trace_clk] -to [get_clocks core_clk]
# APB bridge request and write data, pclk to core_clk.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# APB bridge acknowledge and read data, core_clk to pclk.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks trace_clk]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks trace_clk] -to [get_clocks core_clk]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
# No hold check between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

# SCAN FLOP SCAN INPUTS
# A netlist from before scan insertion has no scan flop.
set scan_shift_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SI"]
if {[llength $scan_shift_pins] > 0} {
  # With scan_en low every scan flop takes D and never samples SI, which
  # scripts/prove_scan_select.sh proves from the cells' Liberty functions.
  set_false_path -to $scan_shift_pins
}
