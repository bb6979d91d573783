source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

# Port delays count from the mean arrival of the built tree.
set ::clock_tree_built 1
open_stage 6_1_cts
set_wire_rc -clock -layer M5
file mkdir $stage_dir/reports

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
global_route -congestion_iterations 50 \
  -congestion_report_file $stage_dir/reports/6_2_congestion.rpt
estimate_parasitics -global_routing
report_clock_trees
report_stage_timing

# REPAIR AT GLOBAL ROUTE
# The global route's parasitics are the first with real clock wires, so
# setup and hold are repaired once more at both corners. Slews are held
# 10% under the limit, since sign-off's extraction read a lane net 3.6%
# over it that the global route's estimate had passed.
# At the top, test_mode, scan_en and scan_in are constants in functional
# mode, which hides their nets from repair, and the tree stage spread
# test_mode over column gate copies across the band (2.3 ns of slew at
# SS). They are freed for this repair, as at placement.
if {$level eq "lta_top"} {
  unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
}
repair_design -slew_margin 10
if {$level eq "lta_top"} {
  set_case_analysis 0 [get_ports {scan_en test_mode scan_in[*]}]
}
repair_timing -setup -skip_last_gasp -max_utilization 75
repair_hold -hold_margin $hold_margin -max_utilization 75
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/reports/6_2_congestion_repair.rpt
estimate_parasitics -global_routing

# ANTENNAS
# The kit's LEF states no antenna rules, so this repair finds nothing
# unless the rules change.
repair_antennas -iterations 3

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/reports/6_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $stage_dir/reports/6_2_antennas.rpt
if {![design_is_routed]} {
  error "some nets are left unrouted"
}

# CHECKS AND REPORTS
estimate_parasitics -global_routing
check_placement -verbose
report_clock_trees
report_stage_timing
report_hold_cells

save_stage 6_2_route
