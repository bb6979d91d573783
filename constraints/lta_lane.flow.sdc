source [file join [file dirname [info script]] lta_lane.func.sdc]

# SCAN ENABLE
# The flow times the functional clocks with scan_en free, so that the
# shift paths into the flops' scan inputs get hold repair. Sign-off's
# modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock core_clk [get_ports scan_en]
# scan_en is switched only while the tester holds every clock low between
# shift and capture, so it has no hold requirement.
set_false_path -hold -from [get_ports scan_en]
