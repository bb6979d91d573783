# Writes the top's IR feed points for signoff/lta_top.toml: one pad of
# each rail on a 50 um grid, VSS offset from VDD by 25 um in x and y, and
# three points on each M7 strap of the pad's rail under its 16 um opening.
# Usage: ODB=DATABASE OUTPUT=FILE openroad -exit -no_init scripts/bump_sources.tcl
set pitch 50.0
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

set output [open $::env(OUTPUT) w]
foreach {net offset} {VDD 0.0 VSS 25.0} {
  set points {}
  set straps [strap_centres $net]
  for {set y [expr {$pitch / 2 + $offset}]} {$y < $die_height} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$pitch / 2 + $offset}]} {$x < $die_width} {set x [expr {$x + $pitch}]} {
      foreach strap $straps {
        lassign $strap centre bottom top
        if {abs($centre - $x) > $pad / 2} continue
        foreach dy {-6.0 0.0 6.0} {
          set point_y [expr {$y + $dy}]
          if {$point_y <= $bottom || $point_y >= $top} continue
          lappend points [format {["%s", %.3f, %.3f]} $layer_name $centre $point_y]
        }
      }
    }
  }
  if {$points eq {}} {
    error "no feed points found for $net"
  }
  puts $output "sources.$net = \[[join $points {, }]\]"
}
close $output
