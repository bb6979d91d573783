# Writes the top's IR feed points for signoff/lta_top.toml from the bump
# map of flow/scripts/bump_map.tcl: three points on each M7 strap of the
# bump's rail under its 16 um opening.
# Usage: ODB=DATABASE OUTPUT=FILE openroad -exit -no_init scripts/bump_sources.tcl
source [file join [file dirname [info script]] .. flow scripts bump_map.tcl]
set pad 16.0
set layer_name M7

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]

# Strap centre lines of each rail on the layer.
proc strap_centres {net_name} {
  global block dbu layer_name
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  if {$centres eq {}} {
    error "no $layer_name straps on $net_name"
  }
  return $centres
}

set straps(VDD) [strap_centres VDD]
set straps(VSS) [strap_centres VSS]
set points(VDD) {}
set points(VSS) {}
set bumps(VDD) 0
set bumps(VSS) 0
foreach site [bump_sites $die_width $die_height] {
  lassign $site x y net
  incr bumps($net)
  set found 0
  foreach strap $straps($net) {
    lassign $strap centre bottom top
    if {abs($centre - $x) > $pad / 2} continue
    foreach dy {-6.0 0.0 6.0} {
      set point_y [expr {$y + $dy}]
      if {$point_y <= $bottom || $point_y >= $top} continue
      lappend points($net) [format {["%s", %.3f, %.3f]} $layer_name $centre $point_y]
      set found 1
    }
  }
  if {!$found} {
    error [format "no %s strap of %s under the bump at %.2f %.2f" $layer_name $net $x $y]
  }
}

set output [open $::env(OUTPUT) w]
foreach net {VDD VSS} {
  puts "$net: $bumps($net) bumps, [llength $points($net)] feed points"
  puts $output "sources.$net = \[[join $points($net) {, }]\]"
}
close $output
