source [file join [file dirname [info script]] lta_lane.func.sdc]

# SCAN ENABLE
# The flow times the functional clocks with scan_en free, so that the
# shift paths into the flops' scan inputs get hold repair. Sign-off's
# modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
if {[llength $scan_shift_pins] > 0} {
  unset_path_exceptions -to $scan_shift_pins
}
set_input_delay 0 -clock core_clk [get_ports scan_en]
# scan_en is switched only while the tester holds every clock low between
# shift and capture, so it has no hold requirement, and its setup bound is
# half the scan_clk period rather than a core_clk cycle into the rx_clk
# flops, which would have it buffered as a data path.
set_false_path -hold -from [get_ports scan_en]
set_max_delay 5000 -from [get_ports scan_en]
