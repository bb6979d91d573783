# Static IR trials on the top's grid, step 2: the drop on one supply net.
# Reads the database IR_ODB with no Liberty, gives each instance the power
# of IR_DIR/instances.tsv (ir_trial_power.tcl), sets the layer and cut
# resistances that sign-off uses for the kit, feeds the net at three
# points on each M7 strap of its rail under each bump's 16 um opening
# (the bump map of flow/scripts/bump_map.tcl, as scripts/bump_sources.tcl
# writes them for sign-off) and solves for IR_NET. Prints the worst drop
# and the drop at each deskew register file; fails where a bump has no
# strap of its rail under it or the solver writes no voltage.
# Usage: IR_ODB=... IR_DIR=... IR_NET=VSS openroad -exit -no_init scripts/ir_trial_grid.tcl
source [file join [file dirname [info script]] .. flow scripts bump_map.tcl]
set volts 0.7
set pad 16.0
set net_name $::env(IR_NET)
set dir $::env(IR_DIR)

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  error "no net $net_name"
}

# Sign-off's resistances for the kit, ohms a square or a cut.
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2} {
  [$tech findLayer $layer] setResistance $ohms
}
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$other getName] -voltage $volts }
  if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

set watts [dict create]
set stream [open $dir/instances.tsv]
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name cell value
  dict set watts $name $value
}
close $stream
set given 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    incr given
  }
}
if {$given == 0} {
  error "no instance of $dir/instances.tsv is in the database"
}

# Feed points: three on each M7 strap of the rail under each bump.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set straps {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set sources {}
foreach site [bump_sites $die_width $die_height] {
  lassign $site x y rail
  if {$rail ne $net_name} continue
  set found 0
  foreach strap $straps {
    lassign $strap left low right high
    set centre [expr {($left + $right) / 2.0 / $dbu}]
    if {abs($centre - $x) > $pad / 2} continue
    set width [expr {$right - $left}]
    foreach dy {-6.0 0.0 6.0} {
      set point_y [expr {round(($y + $dy) * $dbu)}]
      if {$point_y <= $low || $point_y >= $high} continue
      set bottom [expr {min(max($point_y - $width / 2, $low), $high - $width)}]
      lappend sources [list $left $bottom $right [expr {$bottom + $width}]]
      set found 1
    }
  }
  if {!$found} {
    error [format "no M7 strap of %s under the bump at %.2f %.2f" $net_name $x $y]
  }
}

# The solver feeds a net over all of its pins: the pins become wires and
# the feed points become the pins.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} {
  set port [odb::dbBTerm_create $net ir_trial_source]
}
set pin [odb::dbBPin_create $port]
set m7 [$tech findLayer M7]
foreach source $sources {
  odb::dbBox_create $pin $m7 {*}$source
}
$pin setPlacementStatus FIRM
puts "IR SOURCES $net_name: [llength $sources] feed points"

set voltage_file $dir/$net_name.voltage.csv
file delete $voltage_file
analyze_power_grid -net $net_name -voltage_file $voltage_file
if {![file exists $voltage_file]} {
  error "the solver wrote no voltages for $net_name"
}

# Worst drop, and the drop at each deskew register file.
set stream [open $voltage_file]
gets $stream header
set columns [split $header ,]
set at_instance [lsearch $columns Instance]
set at_voltage [lsearch $columns Voltage]
if {$at_instance < 0 || $at_voltage < 0} {
  error "unexpected header in $voltage_file: $header"
}
set worst 0.0
set worst_name ""
set deskew {}
while {[gets $stream line] >= 0} {
  set fields [split $line ,]
  set name [string map {\\ {}} [lindex $fields $at_instance]]
  set value [lindex $fields $at_voltage]
  if {![string is double -strict $value]} {
    error "unparsed line in $voltage_file: $line"
  }
  set drop [expr {$net_name eq "VSS" ? $value : $volts - $value}]
  if {$drop > $worst} {
    set worst $drop
    set worst_name $name
  }
  if {[regexp {u_deskew\d/u_store/u_macro$} $name]} {
    dict set deskew $name $drop
  }
}
close $stream
if {$worst_name eq ""} {
  error "no voltage in $voltage_file"
}
puts [format "IR RESULT %s: worst %.2f mV (%.2f%%) at %s" $net_name [expr {$worst * 1e3}] [expr {100 * $worst / $volts}] $worst_name]
foreach name [lsort [dict keys $deskew]] {
  puts [format "IR DESKEW %s: %.2f mV at %s" $net_name [expr {[dict get $deskew $name] * 1e3}] $name]
}
