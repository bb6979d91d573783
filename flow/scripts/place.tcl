source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] reports.tcl]
open_stage 3_pdn

# GLOBAL PLACEMENT
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.62}]
set congestion_option {}
if {[info exists congestion_target]} {
  set congestion_option [list -routability_target_rc_metric $congestion_target]
}
estimate_parasitics -placement
global_placement -timing_driven -routability_driven -density $density {*}$congestion_option

# SCAN CHAINS
# Lane: one chain per clock domain. Top: one chain per branch, chains 16
# to 19 after the lanes' sixteen.
if {$level eq "lta_lane"} {
  set chains {
    {{scan_in[0]} {scan_out[0]} rx_clk any}
    {{scan_in[1]} {scan_out[1]} core_clk any}
  }
} else {
  set chains {
    {{scan_in[16]} {scan_out[16]} core_clk gated}
    {{scan_in[17]} {scan_out[17]} core_clk ungated}
    {{scan_in[18]} {scan_out[18]} trace_clk any}
    {{scan_in[19]} {scan_out[19]} pclk any}
  }
}
stitch_scan_chains $chains
save_stage 4_global_place

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design

# The scan enable is a constant in functional mode, which hides its net
# from repair. It is freed for an electrical repair of its tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

if {[info exists ::env(SETUP_REPAIR)] && $::env(SETUP_REPAIR)} {
  repair_timing -setup -skip_last_gasp -max_utilization 70
}
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros

# CHECKS AND REPORTS
estimate_parasitics -placement
check_constrained
report_stage_timing
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 5_place
