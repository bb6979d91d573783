# Static IR trials on the top's grid, step 1: instance powers.
# Writes IR_DIR/instances.tsv (instance, cell, watts) for a placed copy
# of the top (IR_ODB). Each SRAM draws its stated power for IR and each
# lane what the lane's sign-off run measured (IR_MACRO_W, cell and watts
# in pairs); the standard cells share the rest of the top's sign-off total
# (IR_TOTAL_W) in proportion to their area. Before the clock tree the
# timer would put each clock net's whole switching power on its driver,
# so the placement's own power is not used.
# Usage: IR_ODB=... IR_DIR=... IR_MACRO_W="cell watts ..." IR_TOTAL_W=...
#        openroad -exit -no_init scripts/ir_trial_power.tcl
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_w [dict create {*}$::env(IR_MACRO_W)]
set total_w $::env(IR_TOTAL_W)

set fixed 0.0
set area 0.0
set cells {}
set fixed_rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $macro_w $cell]} {
    set watts [dict get $macro_w $cell]
    set fixed [expr {$fixed + $watts}]
    lappend fixed_rows [list $name $cell $watts]
  } elseif {[$master isBlock]} {
    error "no power given for the macro $name ($cell)"
  } elseif {[$master getType] eq "CORE" && [llength [$inst getITerms]] > 2} {
    # Taps and fillers have only supply pins and draw nothing.
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $cell_area}]
    lappend cells [list $name $cell $cell_area]
  }
}
set rest [expr {$total_w - $fixed}]
if {$area <= 0 || $rest <= 0} {
  error "no standard cell area, or the macros take the whole total"
}
set out [open $::env(IR_DIR)/instances.tsv w]
foreach row $fixed_rows {
  puts $out [join $row \t]
}
foreach row $cells {
  lassign $row name cell cell_area
  puts $out "$name\t$cell\t[expr {$rest * $cell_area / $area}]"
}
close $out
puts [format "IR POWER: macros %.2f mW, standard cells %.2f mW over %.1f um2 (%d cells)" \
  [expr {$fixed * 1e3}] [expr {$rest * 1e3}] $area [llength $cells]]
