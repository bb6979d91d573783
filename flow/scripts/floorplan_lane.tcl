source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_verilog $stage_dir/1_synth.v
link_design lta_lane
set_cell_use
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

# OUTLINE
# Cells and the elastic-buffer macro at the starting utilization, in a
# core twice as tall as it is wide (settings.tcl).
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($aspect * $core_width / $row_height) * $row_height}]
set margin $core_margin
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Cell area %.1f um2, macro area %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Keep the synthesized area with the design, so that checks can hold the
# outline to the starting utilization.
odb::dbDoubleProperty_create $block synth_cell_area $cell_area
odb::dbDoubleProperty_create $block synth_macro_area $macro_area

# ELASTIC BUFFER
# Flush with the east core edge in the upper half, between the rx_clk
# logic in the south and the core_clk strip in the north. R0 puts the
# pins on its west side, facing the centre.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {[$core xMax] / double($dbu) - $width}]
  set top [expr {[$core yMax] / double($dbu) - 0.2 * $core_height}]
  set y [expr {round(($top - $height - $margin) / $row_height) * $row_height + $margin}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  snap_macro_to_tracks $inst -1 -1
}

# ROWS AND TAPS
# Rows stop a keep-out short of the macro. Taps at the kit's distance.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_keepout \
  -halo_width_y $macro_keepout

# PINS
# Lane input along the south edge in bit order. Along the north edge the
# configuration bus in the west, clock, reset and scan at the centre, and
# the word stream and status in the east, above the elastic buffer.
set south [list rx_clk rx_rst_n]
for {set bit 0} {$bit < 32} {incr bit} { lappend south "rx_data\[$bit\]" }
lappend south rx_valid

set word_stream [list lane_valid]
for {set bit 0} {$bit < 32} {incr bit} { lappend word_stream "lane_data\[$bit\]" "lane_tag\[$bit\]" }
for {set bit 0} {$bit < 8} {incr bit} { lappend word_stream "lane_event\[$bit\]" }
lappend word_stream lane_idle

set control [list core_clk core_rst_n scan_clk scan_en test_mode \
  {scan_in[0]} {scan_in[1]} {scan_out[0]} {scan_out[1]}]

set config [list cfg_req cfg_write cfg_ack cfg_err]
for {set bit 0} {$bit < 8} {incr bit} { lappend config "cfg_addr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend config "cfg_wdata\[$bit\]" "cfg_rdata\[$bit\]" }

set die_width_text [format %.2f $die_width]
set west_end [format %.2f [expr {0.5 * $die_width - 2.0}]]
set east_start [format %.2f [expr {0.5 * $die_width + 2.0}]]
set_io_pin_constraint -region bottom:* -pin_names $south -group -order
set_io_pin_constraint -region top:0-$west_end -pin_names $config -group -order
set_io_pin_constraint -region top:$west_end-$east_start -pin_names $control -group -order
set_io_pin_constraint -region top:$east_start-$die_width_text -pin_names $word_stream -group -order
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] \
  -corner_avoidance 1.08 -min_distance 2 -min_distance_in_tracks

# SCAN FLOPS
swap_scan_flops scan_en

save_stage 2_floorplan
