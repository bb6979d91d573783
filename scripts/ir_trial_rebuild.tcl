# Static IR trials on the top's grid: rebuilds the power grid of a placed
# copy of the top with flow/scripts/pdn_top_grid.tcl and the settings of
# flow/lta_top/settings.tcl, as changed by IR_SETTINGS (Tcl, optional),
# and writes it to STAGE_DIR/IR_OUT.odb. The signal nets are not routed
# yet, so the trial says nothing about routing; judge that at global route.
# Run with the flow's environment for the top (flow/flow.mk, TOP_ENV).
source [file join [file dirname [info script]] .. flow scripts common.tcl]
read_db $::stage_dir/$::env(IR_STAGE).odb
if {[info exists ::env(IR_SETTINGS)]} {
  eval $::env(IR_SETTINGS)
}
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
source [file join [file dirname [info script]] .. flow scripts pdn_top_grid.tcl]
write_db $::stage_dir/$::env(IR_OUT).odb
