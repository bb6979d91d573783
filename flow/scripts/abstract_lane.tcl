source [file join [file dirname [info script]] common.tcl]

# The placed lane gives the top its first views. The routed lane before
# its ECO stage (6_2_route) gives the views that the top's tree and route
# read, so that those run beside the lane's ECO stage; the final lane,
# with its clock trees and extracted wires, gives the views that the
# top's ECO stages, finish and sign-off read, and the hand-off views.
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "5_place"}]
set view_dir [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $stage_dir}]
file mkdir $view_dir

# Block views leave out port drivers and derates
set ::timing_view 1
set routed [expr {$view_stage in {6_2_route 6_final}}]
if {$routed} {
  set ::clock_tree_built 1
}
open_stage $view_stage
if {$routed} {
  extract_wires ${view_stage}_views_$corner
} else {
  estimate_parasitics -placement
}

# The chains' pins keep their arcs in the view, for the top's shift mode.
# Each scan_out passes an AND gate with test_mode, which the functional
# constraints hold low, so test_mode is freed as well.
unset_case_analysis [get_ports {scan_in[*] test_mode}]
set scan_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SI"]
unset_path_exceptions -to $scan_inputs

write_timing_model -library_name lta_lane_$corner -cell_name lta_lane $view_dir/lta_lane_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/lta_lane.lef
}
