# Nets whose detailed wires differ between Release 1.1's final top and the
# ECO's, by wire length and via count, and nets that only one of them has.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db [lindex $argv 0]
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db [lindex $argv 1]
set start_block [[$start_db getChip] getBlock]
set eco_block [[$eco_db getChip] getBlock]

proc wire_key {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return "[$wire getLength] [$wire count]"
}

set same 0
set changed 0
set added 0
set removed 0
foreach net [$eco_block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set old [$start_block findNet [$net getName]]
  if {$old eq "NULL"} {
    incr added
  } elseif {[wire_key $old] eq [wire_key $net]} {
    incr same
  } else {
    incr changed
  }
}
foreach net [$start_block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$eco_block findNet [$net getName]] eq "NULL"} {
    incr removed
  }
}
puts "WIRES same $same, changed $changed, new nets $added, nets gone $removed"
