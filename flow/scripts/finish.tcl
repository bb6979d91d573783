source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

set ::clock_tree_built 1
open_stage [expr {[info exists ::env(SOURCE_STAGE)] ? $::env(SOURCE_STAGE) : "6_2_route"}]

# FILL
# Plain fillers only: decaps placed after routing can break spacing to
# the wires.
filler_placement $fill_cells
check_placement -verbose
global_connect

# NAMES
# A net that shares its name with an instance is renamed, since a netlist
# reader takes the two as one object.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_out"
  }
}

# OUTPUTS
# Written before extraction, which drops the router's patches.
save_stage 6_final
write_def $stage_dir/6_final.def
write_verilog $stage_dir/6_final.v
exec [file join [file dirname [info script]] stream_out.sh] $level $stage_dir >@ stdout 2>@ stderr

# TIMING ON EXTRACTED WIRES
extract_wires 6_final
report_clock_trees
report_stage_timing
report_hold_cells
