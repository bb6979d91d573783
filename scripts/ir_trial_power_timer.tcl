# Static IR trials on the top's grid, step 1, second model: instance
# powers from the timer. Writes IR_DIR/instances.tsv (instance, cell,
# watts) for a placed top (IR_STAGE under STAGE_DIR) at the corner named
# by CORNER, on the placement's wire estimate and the timer's default
# switching activity. Each SRAM draws its Liberty power plus its stated
# power for IR, and each lane the lane's sign-off power (IR_MACRO_W, cell
# and watts in pairs, as in scripts/ir_trial_power.tcl). Before the clock
# tree the timer puts each clock net's switching power on its driver, so
# the power of every cell that drives a clock is shared out among the
# registers, near which the tree's buffers will stand. The standard cells
# are then scaled to the rest of the top's sign-off total (IR_TOTAL_W).
# Run with the flow's environment for the top (flow/flow.mk, TOP_ENV).
source [file join [file dirname [info script]] .. flow scripts common.tcl]
open_stage $::env(IR_STAGE)
estimate_parasitics -placement

set macro_w [dict create {*}$::env(IR_MACRO_W)]
set total_w $::env(IR_TOTAL_W)

set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
if {[dict size $registers] == 0} {
  error "no registers"
}
set clock_drivers [dict create]
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    dict set clock_drivers [get_full_name [$pin instance]] 1
  }
}

set rows {}
set fixed 0.0
set cells 0.0
set clock 0.0
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  if {[dict exists $macro_w $cell]} {
    set watts [expr {($cell eq "lta_lane" ? 0 : $watts) + [dict get $macro_w $cell]}]
    set fixed [expr {$fixed + $watts}]
    lappend rows [list $name $cell fixed $watts]
  } elseif {[dict exists $clock_drivers $name]} {
    set clock [expr {$clock + $watts}]
    lappend rows [list $name $cell clock 0.0]
  } else {
    set cells [expr {$cells + $watts}]
    lappend rows [list $name $cell [expr {[dict exists $registers $name] ? "register" : "cell"}] $watts]
  }
}
set share [expr {$clock / [dict size $registers]}]
set factor [expr {($total_w - $fixed) / ($cells + $clock)}]
if {$factor <= 0} {
  error "the macros take the whole total"
}
set out [open $::env(IR_DIR)/instances.tsv w]
foreach row $rows {
  lassign $row name cell kind watts
  switch $kind {
    register { set watts [expr {($watts + $share) * $factor}] }
    cell - clock { set watts [expr {$watts * $factor}] }
  }
  puts $out "[string map {\\ {}} $name]\t$cell\t$watts"
}
close $out
puts [format "IR POWER: macros %.2f mW; clock drivers %.2f mW shared among %d registers; standard cells %.2f mW; scaled by %.3f to a total of %.2f mW" \
  [expr {$fixed * 1e3}] [expr {$clock * 1e3}] [dict size $registers] [expr {$cells * 1e3}] $factor [expr {$total_w * 1e3}]]
