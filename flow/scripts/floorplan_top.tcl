source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_verilog $stage_dir/1_synth.v
link_design lta_top
set_cell_use
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Instances of a master, in name order.
proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# OUTLINE
# Utilization counts every placed object of the top: its cells, its SRAMs
# and the eight lanes. The lanes stand in a row along the south edge with
# plain channels between them, and the row sets the core's width.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set lanes [instances_of lta_lane]
set lane_width [microns [[$db findMaster lta_lane] getWidth]]
set lane_height [microns [[$db findMaster lta_lane] getHeight]]
set core_width [expr {8 * $lane_width + 7 * $lane_channel}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set margin $core_margin
puts [format "Cell area %.1f um2, macro area %.1f um2, core %.3f x %.3f um, north band %.1f um" \
  $cell_area $macro_area $core_width $core_height \
  [expr {$core_height - $port_strip_rows * $row_height - $macro_keepout - $lane_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
odb::dbDoubleProperty_create $block synth_cell_area $cell_area
odb::dbDoubleProperty_create $block synth_macro_area $macro_area

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# LANES
# Lane N is placed Nth from the west. The lane row stands on a strip of
# rows along the south edge, with the lanes' keep-out between, because
# every lane input needs a buffer at its port and the lane's own pins
# are directly above the ports.
set strip_top [expr {$margin + $port_strip_rows * $row_height}]
set lane_bottom [expr {$strip_top + $macro_keepout}]
foreach lane $lanes {
  regexp {(\d+)$} [$lane getName] -> index
  set x [expr {$core_left + $index * ($lane_width + $lane_channel)}]
  place_macro -macro_name [$lane getName] -location [list $x $lane_bottom] -orientation R0 -exact
  snap_macro_to_tracks $lane 1 0
}

# The channels stay plain: no rows between the port strip and the north
# band, so no cells and no taps between the lanes.
set strip_end [expr {round($strip_top * $dbu)}]
set band_top [expr {round(($lane_bottom + $lane_height + $macro_keepout) * $dbu)}]
foreach row [$block getRows] {
  set row_bottom [[$row getBBox] yMin]
  if {$row_bottom >= $strip_end && $row_bottom < $band_top} {
    odb::dbRow_destroy $row
  }
}

# NORTH BAND MACROS
# Every SRAM is flush with the north core edge. R0 puts its pins on the
# west side, MY on the east side, so each faces the logic it serves.
proc place_north {inst x orientation {x_direction 1}} {
  set height [microns [[$inst getMaster] getHeight]]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$::core_top - $height}]] \
    -orientation $orientation -exact
  snap_macro_to_tracks $inst $x_direction -1
}

# Deskew k above the channel between lanes 2k and 2k+1, pins east over
# lane 2k+1.
set deskew_left {}
foreach ram [instances_of fakeregfile_32x46] {
  regexp {deskew(\d)} [$ram getName] -> pair
  set x [expr {$core_left + (2 * $pair + 1) * $lane_width + 2 * $pair * $lane_channel + $lane_channel / 2.0}]
  place_north $ram $x MY
  dict set deskew_left $pair $x
}

# Sequencer tables at the west end, beside trig_out, arm_in and APB: the
# first against the west edge with pins east, the second with pins west,
# the sequencer between them.
lassign [instances_of fakeram_256x64] table0 table1
set table_width [microns [[$table0 getMaster] getWidth]]
place_north $table0 $core_left MY
place_north $table1 [expr {[dict get $deskew_left 0] - 2 * $macro_keepout - 1.0 - $table_width}] R0

# Trace FIFO halves in the centre-east, between deskew 2 and deskew 3,
# facing each other across the formatter and under the trace port.
lassign [instances_of fakeregfile_128x64] trace0 trace1
set trace_width [microns [[$trace0 getMaster] getWidth]]
set deskew_width [microns [[$db findMaster fakeregfile_32x46] getWidth]]
set formatter_centre [expr {([dict get $deskew_left 2] + $deskew_width + [dict get $deskew_left 3]) / 2.0}]
set formatter_gap 40.0
place_north $trace0 [expr {$formatter_centre - $formatter_gap / 2.0 - $trace_width}] MY
place_north $trace1 [expr {$formatter_centre + $formatter_gap / 2.0}] R0

# ROWS AND TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_keepout \
  -halo_width_y $macro_keepout

# PINS
# Each lane input sits on the south edge right under its lane pin.
foreach lane $lanes {
  regexp {(\d+)$} [$lane getName] -> index
  foreach iterm [$lane getITerms] {
    set lane_pin [[$iterm getMTerm] getName]
    if {![regexp {^rx_(clk|rst_n|data|valid)} $lane_pin]} continue
    if {[regexp {^(\w+)\[(\d+)\]$} $lane_pin -> bus bit]} {
      set port "${bus}_$index\[$bit\]"
    } else {
      set port "${lane_pin}_$index"
    }
    set x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $port -layer [lindex $pin_layers 1] -location [list $x 0] \
      -pin_size {0.024 0.192} -force_to_die_boundary
  }
}

# Trace port on the north edge over the formatter, core clock and reset at
# the north centre, everything else on the west edge.
set trace_pins [list trace_clk trace_rst_n trace_valid trace_ready]
for {set bit 0} {$bit < 128} {incr bit} { lappend trace_pins "trace_data\[$bit\]" }
set trace_start [format %.2f [expr {$formatter_centre - 40.0}]]
set trace_end [format %.2f [expr {$formatter_centre + 40.0}]]
set centre [expr {$margin + $core_width / 2.0}]
set clock_start [format %.2f [expr {$centre - 3.0}]]
set clock_end [format %.2f [expr {$centre + 3.0}]]
set_io_pin_constraint -region top:$trace_start-$trace_end -pin_names $trace_pins
set_io_pin_constraint -region top:$clock_start-$clock_end -pin_names {core_clk core_rst_n}
set west_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(trig_out|arm_in|pclk|presetn|apb_|scan_|test_mode)} $name]} { lappend west_pins $name }
}
# West pins stay within the north band: beside the lane row a wire could
# only leave the edge on M7, which runs upright. They also stay below the
# west sequencer table, beside which no row holds their port buffers.
set table_height [microns [[$table0 getMaster] getHeight]]
set west_start [format %.2f [expr {double($band_top) / $dbu}]]
set west_end [format %.2f [expr {$core_top - $table_height - $macro_keepout}]]
set_io_pin_constraint -region left:$west_start-$west_end -pin_names $west_pins
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] \
  -corner_avoidance 1.08 -min_distance 2 -min_distance_in_tracks

# SCAN FLOPS
swap_scan_flops scan_en

save_stage 2_floorplan
