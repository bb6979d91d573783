source [file join [file dirname [info script]] common.tcl]
open_stage 2_floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and M5/M6 straps in the north band, as in the lane.
# Upright M7 straps span the whole core and land on the lanes' M6 straps.
# The north band holds every SRAM and lies up to 40 um beyond the last VDD
# bump row, and most of its drop was below M7, so M5 and M6 run at half
# the lane's pitch and M6 is wider. Global routing used under 5% of M5
# and M6 with the lane's pitch. M7 stays at 0.544 um, the widest in the
# kit's width table.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 2.7 -offset 0.449
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart where the deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# MACRO GRIDS
# SRAM supply pins are M4 bars. One core M5 strap of each net across a
# deskew buffer left it 4% below the cells around it, so every SRAM gets
# M5 straps of its own at a fifth of the core pitch, as in the lane.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeregfile_32x46 fakeram_256x64 fakeregfile_128x64} \
  -orient {R0 MY} -halo [lrepeat 4 $macro_keepout]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The lanes' supply pins are their M6 straps, under the M7 straps.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells lta_lane \
  -orient {R0} -halo [lrepeat 4 $macro_keepout]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
