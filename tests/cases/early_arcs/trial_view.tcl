# A level's view as flow/scripts/handoff_views.tcl writes it, but from an
# earlier database (STAGE in STAGE_DIR) with placement parasitics, then
# the same view with early arcs (flow/scripts/early_arcs.tcl); and the netlist
# and SPEF that scripts/compare_views.tcl reads. Everything goes to OUT.
# For trials before the final databases exist.
set here [file dirname [file normalize [info script]]]
source $here/../../../flow/scripts/common.tcl
set mode $::env(MODE)
set out $::env(OUT)

set ::timing_view 1
set ignored_commands [expr {$level eq "lta_top" ? {set_driving_cell set_timing_derate} : {}}]
foreach command $ignored_commands {
  rename ::$command ::kept_$command
  proc ::$command {args} {}
}
open_stage $::env(STAGE)
foreach command $ignored_commands {
  rename ::$command {}
  rename ::kept_$command ::$command
}
estimate_parasitics -placement -spef_file $out/${level}_$corner.spef
read_spef $out/${level}_$corner.spef
write_verilog $out/$level.v
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

set name ${level}_${mode}_$corner
write_timing_model -library_name $name -cell_name $level $out/${name}_late.lib
source $here/../../../flow/scripts/early_arcs.tcl
file copy -force $out/${name}_late.lib $out/${name}_early.lib
set start [clock seconds]
add_early_arcs $out/${name}_early.lib
puts "add_early_arcs took [expr {[clock seconds] - $start}] s"
