source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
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

# LANE RX CHAINS
# In shift each lane's own mux clocks its rx_clk chain from the lane's
# scan_clk pin, while the lane's view times that chain from its rx_clk
# pin. Each rx_clk pin therefore carries a clock of scan_clk's period and
# edges, whose source latency is scan_clk's arrival at the same lane's
# scan_clk pin, early and late, at the corner being timed (in a session
# with several corners, the earliest and latest of all). The mux's own
# AND gate inside the lane is not in this figure, and flat timing covers
# it. In a flat netlist the lanes are no blocks, and scan_clk reaches the
# rx_clk registers through the muxes themselves.
set lane_cells [get_cells -quiet -filter "ref_name == lta_lane" *]
if {[llength $lane_cells] > 0 && [get_property [lindex $lane_cells 0] is_hierarchical] == 0} {
  foreach lane $lane_cells {
    set name [get_name $lane]
    regexp {(\d+)$} $name -> index
    set rx_scan_clock scan_clk_rx_$index
    create_clock -name $rx_scan_clock -period 10000 [get_pins $name/rx_clk]
    set_clock_uncertainty -setup 300 [get_clocks $rx_scan_clock]
    set_clock_uncertainty -hold 8 [get_clocks $rx_scan_clock]
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} continue
    set_propagated_clock [get_clocks [list scan_clk $rx_scan_clock]]
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $name/scan_clk] vertices] 0]
    set early [dict values [::clock_arrival::edges $vertex rise min]]
    set late [dict values [::clock_arrival::edges $vertex rise max]]
    if {![llength $early] || ![llength $late]} {
      error "scan_clk does not reach $name/scan_clk"
    }
    set_clock_latency -source -early [sta::time_sta_ui [tcl::mathfunc::min {*}$early]] [get_clocks $rx_scan_clock]
    set_clock_latency -source -late [sta::time_sta_ui [tcl::mathfunc::max {*}$late]] [get_clocks $rx_scan_clock]
  }
}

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
# The lanes' muxes leave the rx_clk ports unused in shift.
if {[llength [get_clocks -quiet scan_clk_rx_*]] > 0} {
  set other_inputs [concat $other_inputs [get_ports rx_clk_*]]
}
set other_outputs [get_ports {trace_data[*] trace_valid trig_out apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$scan_reference -max 3000 $other_inputs
set_input_delay {*}$scan_reference -min 0 $other_inputs
set_output_delay {*}$scan_reference -max 3000 $other_outputs
set_output_delay {*}$scan_reference -min 0 $other_outputs
