# The top's power grid, built on the open database by pdn_top.tcl and,
# for IR trials on a placed copy, by scripts/ir_trial_rebuild.tcl.
set block [ord::get_db_block]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, and M5/M6 straps as in the lane. Upright M7 straps
# span the whole core and land on the lanes' M6 straps. M7 is the top's
# highest layer and carries the current from the bumps to the north band,
# which holds every SRAM, so it runs at six straps of each rail per bump
# column and M6 at the widest width in the kit's table. Each bump column
# has a VDD strap a quarter pitch left of its centre line and a VSS strap
# a quarter pitch right of it, so both rails lie under every bump.
source [file join [file dirname [info script]] bump_map.tcl]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
lassign [bump_lattice [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]] bump_width
set m7_width 0.544
set m7_pitch [expr {round($bump_width / 6.0 * 500) / 500.0}]
set m7_first [expr {$bump_width / 2 - $m7_pitch / 4 - $m7_width / 2 - [$core xMin] / $dbu}]
set m7_offset [expr {round(fmod($m7_first, $m7_pitch) * 1000) / 1000.0}]
set m7_spacing [expr {$m7_pitch / 2 - $m7_width}]

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.385
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
# NORTH STRIP
# The deskew register files stand at the north edge, up to 34 um from the
# nearest bump of one rail, and their current reaches them laterally on
# M6. Over north_m6_depth um below the core's north edge, a second set of
# M6 straps of each rail, north_m6_width wide, runs in the gaps of the
# first, shifted by 21 tracks of 32 nm so that its edges stay on the
# grid. pdngen drops a second strap set with the same width and spacing
# as the first on its layer, whatever its offset, so the width must
# differ from 0.544 um.
if {[info exists north_m6_depth] && $north_m6_depth > 0} {
  if {$north_m6_width == 0.544} {
    error "north_m6_width must differ from the core M6 straps' 0.544 um"
  }
  set core_height [expr {[$core dy] / $dbu}]
  set north_first [expr {int(floor(($core_height - $north_m6_depth) / 2.7))}]
  set north_count [expr {int(ceil($north_m6_depth / 2.7))}]
  set north_offset [expr {0.385 + 0.672 + 2.7 * $north_first}]
  set north_spacing [expr {1.35 - $north_m6_width}]
  puts [format "North strip: %d M6 strap pairs of %.3f um from %.3f um over the core's bottom edge" \
    $north_count $north_m6_width $north_offset]
  add_pdn_stripe -grid core -layer M6 -width $north_m6_width -spacing $north_spacing -pitch 2.7 \
    -offset $north_offset -number_of_straps $north_count
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart where the deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# MACRO GRIDS
# SRAM supply pins are M4 bars. One core M5 strap of each net across a
# deskew buffer left it 4% below the cells around it, so every SRAM gets
# M5 straps of its own at a fifth of the core pitch. With the bumps over
# the band, the SRAMs were still the worst points, the 32x46 most of all
# (2 mW on 102 um2), and halving the M5 pitch over them took the top's
# drop from 2.3% to 2.1% in a trial on the routed top.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeregfile_32x46 fakeram_256x64 fakeregfile_128x64} \
  -orient {R0 MY} -halo [lrepeat 4 $macro_keepout]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.15 -pitch 0.54 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The lanes' supply pins are their M6 straps, under the M7 straps. The
# north band's lowest row stands on the lanes' keep-out, and with the
# keep-out as the grid's halo on the north side too, the core M5 straps
# over each lane stopped short of that row's VSS rail, which then reached
# the grid only in the channels between the lanes: 17.8 mV (2.55%) at its
# east end, where the clock spine's buffers stand, against 1 to 2 mV on
# the rows above it (top-signoff-5). The halo on the north side is one
# row pair shorter, so that the straps cross that rail.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells lta_lane \
  -orient {R0} -halo [list $macro_keepout $macro_keepout $macro_keepout [expr {$macro_keepout - 0.54}]]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
