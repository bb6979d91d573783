source /opt/signoff/sdc.tcl

# CLOCKS
# The lanes' views time each lane's rx_clk logic against its rx_clk pin,
# which the lane's own mux replaces with scan_clk in shift mode. The
# rx_clk ports are therefore timed as sources of scan_clk, so that the
# lanes' rx_clk chains are timed in shift.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk rx_clk_*}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# Shift mode: every clock mux passes scan_clk and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks do not reach the logic while test_mode selects
# scan_clk.
set_case_analysis 0 [get_ports {core_clk trace_clk pclk}]


# RESETS
# The tester holds every raw reset high during shift. The reset
# synchronizers are off the chains, and test_mode holds their outputs
# inactive.
set_case_analysis 1 [get_ports {rx_rst_n_* core_rst_n trace_rst_n presetn}]

# SCAN FLOP DATA INPUTS
# A netlist from before scan insertion has no scan flop.
set scan_data_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == D"]
if {[llength $scan_data_pins] > 0} {
  # With scan_en high every scan flop takes SI and never samples D, which
  # scripts/prove_scan_select.sh proves from the cells' Liberty functions.
  set_false_path -to $scan_data_pins
}

source [file join [file dirname [info script]] lta_top.common.sdc]

set scan_reference [at_mean_arrival scan_clk]

# SCAN PORTS, WEST EDGE
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$scan_reference -max 3000 $scan_inputs
set_input_delay {*}$scan_reference -min 0 $scan_inputs
set_output_delay {*}$scan_reference -max 3000 $scan_outputs
set_output_delay {*}$scan_reference -min 0 $scan_outputs

# OTHER PORTS
# The tester drives and strobes every other pin on scan_clk during shift,
# with the scan budget.
set other_inputs [get_ports {rx_data_* rx_valid_* trace_ready arm_in apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set other_outputs [get_ports {trace_data[*] trace_valid trig_out apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$scan_reference -max 3000 $other_inputs
set_input_delay {*}$scan_reference -min 0 $other_inputs
set_output_delay {*}$scan_reference -max 3000 $other_outputs
set_output_delay {*}$scan_reference -min 0 $other_outputs
