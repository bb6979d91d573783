set level $::env(LEVEL)
set handoff_dir $::env(HANDOFF_DIR)

read_db $::env(STAGE_DIR)/6_final.odb
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "6_final.odb holds [$block getName], not $level"
}

# NETLISTS
# Cells without a signal pin (fillers, taps) hold no devices and are left
# out of both netlists.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical} continue
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
puts "PHYSICAL CELLS LEFT OUT: $physical"
write_verilog -remove_cells $physical $handoff_dir/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $handoff_dir/${level}_pg.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef
