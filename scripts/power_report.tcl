set level $::env(LEVEL)
set design $::env(DESIGN)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM

# TYPICAL LIBRARIES
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  read_liberty $liberty_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach macro $::env(MACROS) {
  read_liberty $liberty_dir/$macro.lib
}

# DESIGN
# The lanes inside the top have only their LEF here, so they link without Liberty and add no power.
if {[string match *.odb $design]} {
  read_db $design
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::env(MACROS) {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
  read_verilog $design
  link_design $level
}
read_sdc $::env(SDC)

# PARASITICS
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} elseif {[string match *.odb $design] && [llength [[ord::get_db_block] getRows]] > 0} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  set parasitics "none, pin loads only"
}
puts "Parasitics: $parasitics"

# ACTIVITY
read_vcd -scope $::env(SCOPE) $::env(VCD)
report_activity_annotation

# STANDARD CELLS
# Kit cells are told apart by name, so that macros and lanes stay out whatever group the
# power report puts them in. Pins fed by a RAM output come back with no activity even when
# the VCD has them, because the tool takes them for clock pins without a clock. They are
# counted as missing.
set scene [sta::cmd_scene]
set cells 0
set pins 0
set annotated 0
array set origins {}
set missing {}
set internal 0.0
set switching 0.0
set leakage 0.0
set others {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  set reference [get_property $instance ref_name]
  if {![string match *_ASAP7_75t_* $reference]} {
    lappend others "[get_full_name $instance] ($reference)"
    continue
  }
  incr cells
  lassign [sta::instance_power $instance $scene] cell_internal cell_switching cell_leakage
  set internal [expr {$internal + $cell_internal}]
  set switching [expr {$switching + $cell_switching}]
  set leakage [expr {$leakage + $cell_leakage}]
  # Power by the first component of the instance name, the clock tree's
  # buffers and the flow's glue cells each summed as one.
  set key [lindex [split [get_full_name $instance] /] 0]
  regsub {\[[0-9]+\]} $key {[*]} key
  if {[regexp {^(clkbuf|clkload|delaybuf)} $key]} {
    set key clock_tree
  } elseif {[regexp {^(hold|place|wire|input|output|split|rebuffer|clone|_)} $key]} {
    set key glue
  }
  if {![info exists by_name($key)]} {
    set by_name($key) 0.0
  }
  set by_name($key) [expr {$by_name($key) + $cell_internal + $cell_switching + $cell_leakage}]
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin direction] ni {input output bidirect}} continue
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    incr origins($origin)
    if {$origin eq "vcd"} {
      incr annotated
    } elseif {[llength $missing] < 20} {
      lappend missing "[get_full_name $pin] [get_property $pin activity]"
    }
  }
}
puts "Left out: [llength $others] instances"
foreach name [lrange $others 0 19] {
  puts "  $name"
}
puts "Standard-cell pins by the origin of their activity:"
foreach origin [lsort [array names origins]] {
  puts [format "  %-12s %7d" $origin $origins($origin)]
}
puts "Pins without activity from the VCD, first [llength $missing]:"
foreach name $missing {
  puts "  $name"
}
report_power
foreach key [lsort [array names by_name]] {
  puts [format "POWER BY NAME %-28s %.4f mW" $key [expr {$by_name($key) * 1e3}]]
}

# RESULT
set result [open $::env(RESULT) w]
puts $result "parasitics $parasitics"
puts $result "cells $cells"
puts $result "left_out [llength $others]"
puts $result "pins $pins"
puts $result "pins_annotated $annotated"
foreach origin [lsort [array names origins]] {
  puts $result "pins_$origin $origins($origin)"
}
puts $result [format "internal_mw %.6f" [expr {$internal * 1e3}]]
puts $result [format "switching_mw %.6f" [expr {$switching * 1e3}]]
puts $result [format "leakage_mw %.6f" [expr {$leakage * 1e3}]]
puts $result [format "standard_cell_mw %.6f" [expr {($internal + $switching + $leakage) * 1e3}]]
set power [sta::design_power $scene]
foreach {group offset} {total 0 sequential 4 combinational 8 clock 12 macro 16} {
  puts $result [format "group_%s_mw %.6f" $group [expr {[lindex $power [expr {$offset + 3}]] * 1e3}]]
}
close $result
