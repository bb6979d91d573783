set level $::env(LEVEL)
set stage_dir $::env(STAGE_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM
source [file join [file dirname [info script]] .. $level settings.tcl]

# LIBRARIES
# One corner per session, the slow one unless named. The slow corner
# drives every stage to placement, and the views of the lane are written
# once per corner. Hold repair after the tree loads the slow and the fast
# corner together (CORNERS).
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
source $platform_dir/liberty_suppressions.tcl
foreach lib_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}]
  foreach vt {LVT RVT SLVT} {
    read_liberty {*}$corner_option $liberty_dir/asap7sc7p5t_AO_${vt}_${lib_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $liberty_dir/asap7sc7p5t_OA_${vt}_${lib_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $liberty_dir/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
  }
  foreach macro $::env(MACROS) {
    read_liberty {*}$corner_option $liberty_dir/$macro.lib
  }
  # A block's views are named by corner (lta_lane_SS.lib).
  if {[info exists ::env(BLOCK_LIBS)]} {
    foreach lib $::env(BLOCK_LIBS) {
      read_liberty {*}$corner_option [regsub {_SS\.lib$} $lib _${lib_corner}.lib]
    }
  }
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform_dir/lef/$macro.lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}

# Markers around the constraints let the flow check find every warning
# that reading them raised.
# CELL USE
# The platform bars the *xp* cells, which also holds back the HB delay
# cells. Those are freed for hold repair. Where delay_cells_for_hold_only
# is set, they are freed for hold repair alone, because repair_design
# otherwise takes them as fanout buffers (204 of them at the top, two in
# series on one setup path).
proc set_cell_use {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}]
  if {![info exists ::delay_cells_for_hold_only] || !$::delay_cells_for_hold_only} {
    unset_dont_use [get_lib_cells {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}]
  }
}

proc repair_hold {args} {
  unset_dont_use [get_lib_cells {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}]
  repair_timing -hold {*}$args
  set_cell_use
}

proc read_constraints {} {
  puts "CONSTRAINTS BEGIN $::env(SDC)"
  read_sdc $::env(SDC)
  puts "CONSTRAINTS END"
}

proc open_stage {name} {
  read_db $::stage_dir/$name.odb
  set_cell_use
  read_constraints
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal M2-$::max_routing_layer -clock M4-$::max_routing_layer
}

# EXTRACTION
# extract_parasitics alone leaves the timer on its earlier parasitics: the
# lane's views read 36 ps less clock latency that way than sign-off's
# parasitics give. The extracted wires are written out and read back, and
# the cut layers get sign-off's resistances first, since the kit's
# technology LEF gives them none.
proc extract_wires {name} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  set spef $::stage_dir/$name.spef
  write_spef $spef
  foreach lib_corner $::corners {
    set corner_option [expr {[llength $::corners] > 1 ? [list -corner $lib_corner] : {}}]
    read_spef {*}$corner_option $spef
  }
}

proc save_stage {name} {
  write_db $::stage_dir/$name.odb
}

# MACRO PINS ON TRACKS
# The SRAM pins are 24 nm squares on M4, two tracks apart, and a pin off
# the M4 and M5 tracks makes the router jog into its neighbour. The macro
# is moved by less than one track pitch, in the direction given for each
# axis (1 or -1, 0 to stay), away from the core edge it is flush with.
proc snap_macro_to_tracks {inst x_direction y_direction} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  lassign [[$block findTrackGrid [$tech findLayer M5]] getGridPatternX 0] x_origin x_count x_pitch
  lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] y_origin y_count y_pitch
  set pin ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [llength [[$iterm getMTerm] getMPins]] > 0} {
      set pin [$iterm getBBox]
      break
    }
  }
  if {$pin eq ""} {
    error "[$inst getName] has no signal pin to align"
  }
  set x_offset [expr {(([$pin xMin] + [$pin xMax]) / 2 - $x_origin) % $x_pitch}]
  set y_offset [expr {(([$pin yMin] + [$pin yMax]) / 2 - $y_origin) % $y_pitch}]
  set x_shift [expr {$x_direction > 0 ? ($x_pitch - $x_offset) % $x_pitch : -$x_offset}]
  set y_shift [expr {$y_direction > 0 ? ($y_pitch - $y_offset) % $y_pitch : -$y_offset}]
  if {$x_direction == 0} { set x_shift 0 }
  if {$y_direction == 0} { set y_shift 0 }
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $x_shift}] [expr {$y + $y_shift}]
  $inst setPlacementStatus $status
}
