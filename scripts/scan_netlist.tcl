read_db $::env(ODB)
set block [ord::get_db_block]

# PHYSICAL-ONLY CELLS
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|FILLCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

# ORPHANED PORT NETS
# Stitching moves a scan_out port from its tie net to the chain's last net, and the old net
# keeps the port's name. Verilog joins nets by name, so write_verilog would short the tie
# onto the port. Such a net is renamed in this session only, and the database is not saved.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || [$bterm getNet] eq "NULL" || [$net getId] == [[$bterm getNet] getId]} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
    }
  }
  set new_name "orphan_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]"
  $net rename $new_name
  puts "Orphaned net [$bterm getName], driven by [join $drivers {, }], written as $new_name"
}

write_verilog -remove_cells $physical $::env(NETLIST)
