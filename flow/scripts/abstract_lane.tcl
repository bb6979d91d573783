source [file join [file dirname [info script]] common.tcl]

# Block views leave out port drivers and derates
set ::timing_view 1
open_stage 5_place
estimate_parasitics -placement

# The chains' pins keep their arcs in the view, for the top's shift mode.
unset_case_analysis [get_ports {scan_in[*]}]
unset_path_exceptions -to [get_ports {scan_out[*]}]

write_timing_model -library_name lta_lane_$corner -cell_name lta_lane $stage_dir/lta_lane_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/lta_lane.lef
}
