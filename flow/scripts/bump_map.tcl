# BUMP MAP
# The package gives one bump of each rail per 2,500 um2 (a 50 um grid for
# each rail). The bumps form a checkerboard laid from the die outline: a
# lattice of nearly square cells, VDD where the column and row indices
# sum to an even number and VSS elsewhere, so that every outer row and
# column holds both rails, half a cell from the die edge. The cell counts
# are rounded to keep that density. Returns the cell width and height and
# the counts in x and y, in um.
proc bump_lattice {die_width die_height {area_per_rail 2500.0}} {
  set cell_side [expr {sqrt($area_per_rail / 2.0)}]
  set rows [expr {max(1, round($die_height / $cell_side))}]
  set height [expr {$die_height / $rows}]
  set columns [expr {max(1, round($die_width * $height / ($area_per_rail / 2.0)))}]
  set width [expr {$die_width / $columns}]
  return [list $width $height $columns $rows]
}

# Centre and rail of every bump, as {x y net}.
proc bump_sites {die_width die_height} {
  lassign [bump_lattice $die_width $die_height] width height columns rows
  set sites {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
      lappend sites [list [expr {($column + 0.5) * $width}] [expr {($row + 0.5) * $height}] $net]
    }
  }
  return $sites
}
