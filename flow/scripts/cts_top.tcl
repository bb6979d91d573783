source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]
open_stage 5_place

# The platform estimates clock wires at 51 ohm/um; the trees run on M5.
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]


# A clock buffer at a location (um), fed by input_net, that takes over
# the given load pins on a net named after it. A netlist reader takes an
# instance and a net of one name as one object, so the net's name ends
# in _out.
proc add_clock_buffer {name master location input_net loads} {
  lassign $location x y
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {round(($x - [microns [[$inst getMaster] getWidth]] / 2.0) * $::dbu)}] \
    [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  lappend ::trunk_cells $inst
  return $inst
}

# The scan mux in front of a functional clock port, and the net it drives.
proc scan_mux {port} {
  set loads [[[$::block findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1} {
    error "$port reaches [llength $loads] pins, where one scan mux was expected"
  }
  set mux [[lindex $loads 0] getInst]
  foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} { return [list $mux [$iterm getNet]] }
  }
}

# Nets behind the clock gates on a net, at any depth.
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    lappend found $output {*}[gated_nets $output]
  }
  return $found
}

# MACRO CLOCK PINS
# The tree builder would put every SRAM on a macro tree of its own, clocked
# well ahead of the registers around it. The clock pins are taken off
# before the tree and, after it, each gets a buffer of its own beside the
# driver of the leaf of its own registers. The lanes keep their clock pins
# on the trunk.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clocks [list $inst [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins taken off the tree: [llength $macro_clocks]"

# CORE_CLK TAPS
# One tap over each lane's core_clk pin, on the lowest row of the north
# band, and one at the west end for column 8.
lassign [scan_mux core_clk] core_mux core_root
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lta_lane"} { lappend lanes $inst }
}
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
# The spine runs along the lowest row of the north band, above the lanes
# and clear of the port strip under them.
set lane_top [tcl::mathfunc::max {*}[lmap lane $lanes {[$lane getBBox] yMax}]]
set band_rows [lmap row [$block getRows] {
  if {[[$row getBBox] yMin] < $lane_top} continue
  [$row getBBox] yMin
}]
set lowest_row [lindex [lsort -integer $band_rows] 0]
set spine_y [microns $lowest_row]

set taps [dict create]
foreach lane $lanes {
  regexp {(\d+)$} [$lane getName] -> index
  lassign [centre [$lane findITerm core_clk]] pin_x
  dict set taps $index location [list $pin_x $spine_y]
  dict set taps $index lane [$lane findITerm core_clk]
}

# Each tap drives its copy of the root gate. The gate is found on the
# root net by the column net it drives.
set free_sinks {}
foreach iterm [$core_root getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getInst] isBlock]} continue
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set column_net [[$inst findITerm GCLK] getNet]
    if {[regexp {^column_clk\\?\[(\d+)\\?\]$} [$column_net getName] -> index]} {
      dict set taps $index gate $iterm
      dict set taps $index column_net $column_net
      continue
    }
  }
  lappend free_sinks $iterm
}
if {[dict size $taps] != 9 || [dict size [dict filter $taps script {index tap} {dict exists $tap gate}]] != 9} {
  error "expected nine column gates and eight lanes on [$core_root getName]"
}

# The west tap sits toward the registers of column 8, as far from its
# trunk node as the lane taps are from theirs.
set x_sum 0.0
set y_sum 0.0
set column_sinks [[dict get $taps 8 column_net] getITerms]
foreach iterm $column_sinks {
  lassign [centre [$iterm getInst]] x y
  set x_sum [expr {$x_sum + $x}]
  set y_sum [expr {$y_sum + $y}]
}
set west_x [expr {$x_sum / [llength $column_sinks]}]
set west_y [expr {$y_sum / [llength $column_sinks]}]
lassign [dict get $taps 0 location] x0
lassign [dict get $taps 1 location] x1
set node_x [expr {($x0 + $x1) / 2.0}]
set reach [expr {($x1 - $x0) / 2.0}]
set dx [expr {$west_x - $node_x}]
set dy [expr {max($west_y - $spine_y, 0.0)}]
set scale [expr {$reach / max(abs($dx) + $dy, 1.0)}]
dict set taps 8 location [list [expr {$node_x + $dx * $scale}] [expr {$spine_y + $dy * $scale}]]
dict set taps 8 lane {}

proc nearest_tap {x y} {
  set nearest ""
  dict for {index tap} $::taps {
    lassign [dict get $tap location] tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $index
      set best $distance
    }
  }
  return $nearest
}

# Sinks by nearest tap, with their centroid: {tap {sinks x y}}.
proc group_by_tap {iterms} {
  set groups [dict create]
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] x y
    dict lappend groups [nearest_tap $x $y] [list $iterm $x $y]
  }
  return [dict map {index members} $groups {
    list [lmap member $members {lindex $member 0}] \
      [mean [lmap member $members {lindex $member 1}]] [mean [lmap member $members {lindex $member 2}]]
  }]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# COLUMN GATE COPIES
# Placement puts a few of a column's registers far from the rest (the
# lane configuration bus of column 4 sits at the west end beside the APB
# bridge), and one tree over both spans the band. Registers more than one
# and a half lane pitches east or west of their own tap move to a copy of
# the column gate at the nearest other tap, with the same enables, and
# each gate stands at the centre of its registers.
set reach_limit [expr {1.5 * ([lindex [dict get $taps 1 location] 0] - [lindex [dict get $taps 0 location] 0])}]
set gates_by_tap [dict create]
set copy_of [dict create]
for {set index 0} {$index < 9} {incr index} {
  set gate [[dict get $taps $index gate] getInst]
  set column_net [dict get $taps $index column_net]
  lassign [dict get $taps $index location] tap_x tap_y
  set sinks [lmap iterm [$column_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  set far {}
  set near {}
  foreach iterm $sinks {
    lassign [centre [$iterm getInst]] x y
    if {abs($x - $tap_x) > $reach_limit} {
      lappend far $iterm
    } else {
      lappend near $iterm
    }
  }
  if {$far eq {}} continue
  dict for {other group} [group_by_tap $far] {
    lassign $group members x y
    set copy [odb::dbInst_create $block [$gate getMaster] column_gate${index}_tap$other]
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block column_clk${index}_tap$other]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    dict lappend gates_by_tap $other [$copy findITerm CLK]
    dict set copy_of [$copy_net getName] [$column_net getName]
    puts [format "Column %d: %d registers on a gate copy at tap %d" $index [llength $members] $other]
  }
  if {$near ne {}} {
    set x [mean [lmap iterm $near {lindex [centre [$iterm getInst]] 0}]]
    set y [mean [lmap iterm $near {lindex [centre [$iterm getInst]] 1}]]
    $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }
}

# Registers and gates on the ungated branch go to the nearest tap. Its
# clock gates hang on the tap like the column gate, and its registers
# share a buffer there that stands in for a root gate.
set free_by_tap [dict create]
foreach iterm $free_sinks {
  lassign [centre [$iterm getInst]] x y
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    dict lappend gates_by_tap [nearest_tap $x $y] $iterm
  } else {
    dict lappend free_by_tap [nearest_tap $x $y] $iterm
  }
}

# CORE_CLK TRUNK
# An H-tree over the eight lane taps: each node stands midway between its
# two children on the spine, so every path from the centre to a tap has
# the same length and the same number of buffers. The last nodes drive
# the loads of their taps, and the west tap hangs on the westmost of them.
# A buffer at the port drives the drop from the north edge to the centre
# of the spine. The clock gates stay where placement put them, near their
# registers.
# While the lane is seen through its placed view, whose clock pin carries
# the whole unbuffered clock net (200 fF), each lane pin gets a buffer of
# its own to keep that load off the taps.
set lane_buffers [expr {[lane_tree_latency SS] eq {}}]
set trunk_cells {}
set trunk_nets {}
set leaf_nets {}
dict for {index tap} $taps {
  lassign [dict get $tap location] x y
  set loads [list [dict get $tap gate]]
  lappend leaf_nets [dict get $tap column_net]
  if {[dict exists $gates_by_tap $index]} {
    foreach iterm [dict get $gates_by_tap $index] {
      lappend loads $iterm
      lappend leaf_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
  }
  if {[dict get $tap lane] ne {} && $lane_buffers} {
    set lane_buffer [add_clock_buffer core_clk_lane$index $trunk_buffer [list $x $y] \
      $core_root [list [dict get $tap lane]]]
    lappend loads [$lane_buffer findITerm A]
  } elseif {[dict get $tap lane] ne {}} {
    lappend loads [dict get $tap lane]
  }
  if {[dict exists $free_by_tap $index]} {
    set free [add_clock_buffer core_clk_free$index $clock_root_buffer [list $x [expr {$y + 0.27}]] \
      $core_root [dict get $free_by_tap $index]]
    lappend loads [$free findITerm A]
    lappend leaf_nets [[$free findITerm Y] getNet]
  }
  dict set taps $index loads $loads
}

# TAP BUFFERS
# The top's own loads of a tap (its column gate, the other gates and the
# ungated buffer) hang behind one buffer, so that every trunk node drives
# two lane pins and two tap buffers. With those loads on the node, lanes
# 0 and 1 sat behind 16 loads, the west tap's among them, and their pins
# arrived 41 ps after lane 7's at SS (top-release-10), which set the
# balance target of every branch. The west tap's buffer stands at its
# trunk node and drives the wire to the west.
lassign [dict get $taps 0 location] x0
lassign [dict get $taps 1 location] x1
dict for {index tap} $taps {
  lassign [dict get $tap location] x y
  if {$index == 8} {
    set x [expr {($x0 + $x1) / 2.0 + 1.0}]
    set y $spine_y
  }
  set lane_loads {}
  set top_loads {}
  foreach iterm [dict get $tap loads] {
    if {$iterm eq [dict get $tap lane] || [string match core_clk_lane* [[$iterm getInst] getName]]} {
      lappend lane_loads $iterm
    } else {
      lappend top_loads $iterm
    }
  }
  set tap_buffer [add_clock_buffer core_clk_tap$index $trunk_buffer [list $x [expr {$y + 0.54}]] \
    $core_root $top_loads]
  dict set taps $index loads [concat $lane_loads [list [$tap_buffer findITerm A]]]
}

# Nodes as {x loads}, from the taps up.
set nodes [lmap index {0 1 2 3 4 5 6 7} {
  list [lindex [dict get $taps $index location] 0] [dict get $taps $index loads]
}]
set level 3
while {[llength $nodes] > 1} {
  set parents {}
  foreach {first second} $nodes {
    lassign $first x_first loads_first
    lassign $second x_second loads_second
    set loads [concat $loads_first $loads_second]
    if {$level == 3 && [llength $parents] == 0} {
      lappend loads {*}[dict get $taps 8 loads]
    }
    set x [expr {($x_first + $x_second) / 2.0}]
    set node [add_clock_buffer core_clk_trunk${level}_[llength $parents] $trunk_buffer [list $x $spine_y] \
      $core_root $loads]
    lappend trunk_nets [[$node findITerm Y] getNet]
    lappend parents [list $x [list [$node findITerm A]]]
  }
  set nodes $parents
  incr level -1
}

# The mux stands under the port, with the drop buffer beside it.
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set top_row [lindex [lsort -integer -decreasing [lmap row [$block getRows] {[$row getBBox] yMin}]] 0]
$core_mux setLocation [expr {round($port_x * $dbu) - [[$core_mux getMaster] getWidth]}] $top_row
set drop [add_clock_buffer core_clk_drop $trunk_buffer [list [expr {$port_x + 0.5}] [microns $top_row]] \
  $core_root [lindex $nodes 0 1]]
lappend trunk_cells $core_mux
lappend trunk_nets [[$drop findITerm Y] getNet]

detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}
puts "Core clock trunk: [llength $trunk_cells] cells, [llength $trunk_nets] nets"
dict for {index tap} $taps {
  set free_count [expr {[dict exists $free_by_tap $index] ? [llength [dict get $free_by_tap $index]] : 0}]
  set gate_count [expr {[dict exists $gates_by_tap $index] ? [llength [dict get $gates_by_tap $index]] : 0}]
  puts [format "  tap %d at (%.1f, %.1f): %s, %d other gates, %d ungated registers" $index \
    {*}[dict get $tap location] [[dict get $tap column_net] getName] $gate_count $free_count]
}

# LEAF TREES
# The tree builder works only on the nets it is given, so the trunk above
# the taps is left as placed. It gets every net behind a column gate or an
# ungated tap buffer, the trace and APB roots, and the nets behind the
# clock gates on all of them.
lassign [scan_mux trace_clk] trace_mux trace_root
lassign [scan_mux pclk] pclk_mux pclk_root
set roots [concat $leaf_nets [list $trace_root $pclk_root]]
set tree_nets {}
foreach net $roots {
  lappend tree_nets $net {*}[gated_nets $net]
}
set tree_net_names [lmap net $tree_nets {$net getName}]
puts "Clock nets given to the tree builder: [llength $tree_net_names]"
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets -clk_nets [join $tree_net_names]

# The tree builder clones clock gates that drive far-flung registers. A
# clone hangs on the same trunk net as its original and roots a leaf of
# its own.
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output ni $leaf_nets} { lappend leaf_nets $output }
  }
}

# LEAF BUFFERS
# The tree builder left a few leaf buffers at their branch point, away
# from the registers that they clock. One trace_clk leaf stood 38 um
# from its 17 registers, which lie within 11 um of each other, and its
# wire gave them 65.5 ps of slew at TT against 60 (top-signoff-8). Most
# leaves stand within 10 um of the centre of their loads. A leaf buffer
# more than 20 um from it is moved there (four on that placement), and
# legalized with the pads.
set moved_leaves 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers || [$inst getPlacementStatus] eq "FIRM"} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getName] in $clock_buffers} {
      set points {}
      break
    }
    lappend points [centre $iterm]
  }
  if {$points eq {}} continue
  set x [mean [lmap point $points {lindex $point 0}]]
  set y [mean [lmap point $points {lindex $point 1}]]
  lassign [centre $inst] inst_x inst_y
  set distance [expr {abs($x - $inst_x) + abs($y - $inst_y)}]
  if {$distance <= 20.0} continue
  $inst setLocation [expr {round(($x - [microns [[$inst getMaster] getWidth]] / 2.0) * $dbu)}] \
    [expr {round($y * $dbu)}]
  puts [format "Leaf %s moved %.1f um to the centre of its %d loads" [$inst getName] $distance [llength $points]]
  incr moved_leaves
}
puts "Leaf buffers moved: $moved_leaves"

# The net that a clock net's buffers hang from: the first net up the
# tree whose driver is not a clock buffer.
proc tree_root_net {net} {
  for {set level 0} {$level < 32} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Each macro clock pin follows the leaf that clocks most of the registers
# on its side of the macro (those driving its inputs and, for the read
# side, those taking its data), among the leaves of the net it was on.
# Hung on the leaf itself, two table pins pushed the leaf's slew to 90 ps
# at TT. The pin's buffer is fed from the leaf driver's own input, so
# that it arrives with the leaf's registers, and stands midway between
# that driver and the pin, because some macros lie 160 um from the leaf
# that clocks their registers.
foreach macro_clock $macro_clocks {
  lassign $macro_clock inst pin net_name
  set name [$inst getName]
  lassign [dict get $macro_clock_sides $pin] inputs outputs
  set registers [get_fanin -flat -only_cells -startpoints_only \
    -to [get_pins [lmap pattern $inputs {set pattern $name/$pattern}]]]
  if {$outputs ne {}} {
    lappend registers {*}[get_fanout -flat -only_cells -endpoints_only \
      -from [get_pins [lmap pattern $outputs {set pattern $name/$pattern}]]]
  }
  set leaves [dict create]
  foreach cell $registers {
    set register [sta::sta_to_db_inst $cell]
    if {$register eq "NULL" || [$register findITerm CLK] eq "NULL"} continue
    set leaf [[$register findITerm CLK] getNet]
    if {$leaf eq "NULL"} continue
    set root [tree_root_net $leaf]
    if {[dict exists $copy_of $root]} { set root [dict get $copy_of $root] }
    if {$root ne $net_name} continue
    dict incr leaves [$leaf getName]
  }
  if {[dict size $leaves] == 0} {
    error "no leaf of $net_name clocks the registers at $name/$pin"
  }
  set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  set leaf_driver [[[$block findNet $leaf_name] getFirstOutput] getInst]
  set parent [$block findNet $leaf_name]
  if {[string match BUF* [[$leaf_driver getMaster] getName]]} {
    set parent [[$leaf_driver findITerm A] getNet]
  }
  lassign [centre $leaf_driver] driver_x driver_y
  lassign [centre [$inst findITerm $pin]] pin_x pin_y
  set location [list [expr {($driver_x + $pin_x) / 2.0}] [expr {($driver_y + $pin_y) / 2.0}]]
  add_clock_buffer clock_[string map {/ _} $name]_$pin [lindex $clock_buffers 0] $location \
    $parent [list [$inst findITerm $pin]]
  puts [format "%s/%s from %s on %s (%d of %d registers), %.0f um away" $name $pin $leaf_name [$parent getName] \
    [dict get $leaves $leaf_name] [llength $registers] [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]]
}

# CLOCK ARRIVAL AT TAPS AND LEAVES
proc report_taps {} {
  puts [format "%-4s %-30s %9s %9s" tap pin SS_ps FF_ps]
  set spread [dict create]
  dict for {index tap} $::taps {
    set pins [list [pin_name [dict get $tap gate]]]
    if {[dict get $tap lane] ne {}} { lappend pins [pin_name [dict get $tap lane]] }
    foreach name $pins {
      set arrival [pin_arrival $name]
      puts [format "%-4d %-30s %9.1f %9.1f" $index $name [dict get $arrival SS] [dict get $arrival FF]]
      if {[string match *icg/CLK $name]} {
        dict for {corner time} $arrival { dict lappend spread $corner $time }
      }
    }
  }
  dict for {corner times} $spread {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "Column gates at %s: %.1f to %.1f ps, spread %.1f ps" $corner $low $high [expr {$high - $low}]]
  }
}

# Register arrivals by corner, grouped by the leaf root above them:
# {root {corner {ps...}}}.
proc leaf_arrivals {} {
  set root_names [lmap net $::leaf_nets {$net getName}]
  set groups [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set level 0} {$level < 32 && [$net getName] ni $root_names} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} { set input [[$driver getInst] findITerm CLK] }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
    set root [expr {[$net getName] in $root_names ? [$net getName] : "other"}]
    dict for {corner time} $corners { dict lappend groups $root [list $corner [sta::time_sta_ui $time]] }
  }
  return [dict map {root entries} $groups {
    set by_corner [dict create]
    foreach entry $entries { dict lappend by_corner {*}$entry }
    set by_corner
  }]
}

# Leaf registers by column at both corners; with the lane's tree known,
# the lanes' registers count in the skew across the hierarchy.
proc report_leaves {} {
  set arrivals [leaf_arrivals]
  puts [format "%-24s %9s %8s %8s %8s %8s %8s %8s" leaf registers SS_min SS_mean SS_max FF_min FF_mean FF_max]
  foreach root [lsort -dictionary [dict keys $arrivals]] {
    set line [format "%-24s %9d" $root [llength [dict get $arrivals $root SS]]]
    foreach corner {SS FF} {
      set times [dict get $arrivals $root $corner]
      append line [format " %8.1f %8.1f %8.1f" [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
    }
    puts $line
  }
  foreach corner {SS FF} {
    set lane_tree [lane_tree_latency $corner]
    set top_times [concat {*}[lmap root [dict keys $arrivals] {dict get $arrivals $root $corner}]]
    set low [tcl::mathfunc::min {*}$top_times]
    set high [tcl::mathfunc::max {*}$top_times]
    puts [format "core_clk at %s, top registers: %.1f to %.1f ps, skew %.1f ps" $corner $low $high [expr {$high - $low}]]
    if {$lane_tree eq {}} {
      puts "core_clk at $corner across the hierarchy: not known, the lane view has no clock tree"
      continue
    }
    dict for {index tap} $::taps {
      if {[dict get $tap lane] eq {}} continue
      set pin_time [dict get [pin_arrival [pin_name [dict get $tap lane]]] $corner]
      set low [expr {min($low, $pin_time + [lindex $lane_tree 0])}]
      set high [expr {max($high, $pin_time + [lindex $lane_tree 1])}]
    }
    puts [format "core_clk at %s across the hierarchy (lane tree %.1f to %.1f ps behind its pin): %.1f to %.1f ps, skew %.1f ps" \
      $corner {*}$lane_tree $low $high [expr {$high - $low}]]
  }
}

# PORT BUDGETS
# The port delays count from the mean clock arrival, which exists only
# now. The constraints are read again with the tree in place.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_trees
report_taps
report_leaves

# LEAF BALANCE
# The leaf trees differ in size and spread, and the tree builder balances
# none of them against another. Each leaf and each lane is brought up to
# the latest mid-range of arrival at SS among them by buffers in front of
# its gate, ungated buffer or lane pin. Aligning mid-ranges rather than
# means gives the least overall spread. A lane counts with its own tree,
# and only where its view gives one.
proc balance_entries {} {
  set lane_tree [lane_tree_latency SS]
  set arrivals [leaf_arrivals]
  set entries {}
  foreach leaf $::leaf_nets {
    set name [$leaf getName]
    if {![dict exists $arrivals $name]} continue
    set times [dict get $arrivals $name SS]
    set entry [[$leaf getFirstOutput] getInst]
    set input [$entry findITerm A]
    if {$input eq "NULL"} { set input [$entry findITerm CLK] }
    lappend entries [list $name $input \
      [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]]
  }
  if {$lane_tree ne {}} {
    dict for {index tap} $::taps {
      if {[dict get $tap lane] eq {}} continue
      set lane_pin [pin_name [dict get $tap lane]]
      lappend entries [list $lane_pin [dict get $tap lane] \
        [expr {[dict get [pin_arrival $lane_pin] SS] + [mean $lane_tree]}]]
    }
  }
  return $entries
}

# Pads each entry up to the target, judging each step by the arrival at
# the entry's input. An entry within half a typical step of the target
# is left alone. A lane's pads stand on the row above its pin.
set pad_steps {}
proc pad_entries {entries target} {
  set added 0
  foreach entry $entries {
    lassign $entry name input middle
    set pin [pin_name $input]
    set start [dict get [pin_arrival $pin] SS]
    set step [expr {$::pad_steps eq {} ? 0.0 : [mean $::pad_steps]}]
    for {set stage 0} {$target - $middle > max($step, 0.0) / 2.0 && $stage < 12} {incr stage} {
      lassign [centre $input] x y
      if {[[$input getInst] isBlock]} { set y $::spine_y }
      add_clock_buffer core_clk_pad$::pad_count $::clock_pad_buffer [list $x $y] [$input getNet] [list $input]
      incr ::pad_count
      set now [dict get [pin_arrival $pin] SS]
      set step [expr {$now - $start}]
      if {$step > 0.0} { lappend ::pad_steps $step }
      set middle [expr {$middle + $step}]
      set start $now
    }
    if {$stage > 0} {
      puts [format "  %-28s %2d pad buffers, mid-range at SS %.1f ps" $name $stage $middle]
    }
    incr added $stage
  }
  return $added
}

# A pad's wires are known only once it is legalized, and pads on one
# trunk node shift their neighbours. The first round stops short of the
# target, and later rounds, measured again, top up until none is needed.
set pad_count 0
set entries [balance_entries]
set target [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]]
puts [format "Leaf mid-range target at SS: %.1f ps" $target]
set added [pad_entries $entries [expr {$target - 15.0}]]
for {set round 1} {$added > 0 && $round < 4} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  puts "Pad round $round"
  set added [pad_entries [balance_entries] $target]
}
detailed_placement
estimate_parasitics -placement
puts "Pad buffers: $pad_count"
report_taps
report_leaves

# SCAN CLOCK
# scan_clk enters at the west edge and reaches the scan inputs of the three
# muxes and every lane's scan_clk pin. A buffer at the port starts four
# branches: repeaters to the core_clk mux, repeaters to the trace_clk mux,
# the pclk mux beside the port, and a feed to an H-tree over the lanes'
# pins on the spine, like the core_clk trunk's. The lanes' pins stand
# next to their core_clk pins.
set scan_repeater_pitch 120.0
set scan_net [[$block findBTerm scan_clk] getNet]
lassign [centre [$block findBTerm scan_clk]] scan_x scan_y
set scan_loads [dict create]
foreach iterm [$scan_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst isBlock]} {
    dict lappend scan_loads lanes $iterm
    continue
  }
  foreach {branch mux} [list core $core_mux trace $trace_mux pclk $pclk_mux] {
    if {[string match [regsub {[^/]*$} [$mux getName] {}]* [$inst getName]]} {
      dict lappend scan_loads $branch $iterm
    }
  }
}
foreach {branch count} {core 1 trace 1 pclk 1 lanes 8} {
  if {![dict exists $scan_loads $branch] || [llength [dict get $scan_loads $branch]] != $count} {
    error "scan_clk should reach $count pins of $branch"
  }
}
set scan_root [add_clock_buffer scan_clk_root $trunk_buffer [list $scan_x $scan_y] $scan_net [$scan_net getITerms]]
set scan_root_net [[$scan_root findITerm Y] getNet]

# Repeaters from a net to loads at a point, evenly along a path that runs
# east or west first. The last stands at the loads. Returns the first.
proc add_repeaters {name input_net to loads} {
  lassign $to x1 y1
  set dx [expr {$x1 - $::scan_x}]
  set dy [expr {$y1 - $::scan_y}]
  set length [expr {abs($dx) + abs($dy)}]
  set count [expr {max(1, int(ceil($length / $::scan_repeater_pitch)))}]
  for {set index $count} {$index > 0} {incr index -1} {
    set distance [expr {$length * $index / double($count)}]
    if {$distance <= abs($dx)} {
      set location [list [expr {$::scan_x + ($dx < 0 ? -$distance : $distance)}] $::scan_y]
    } else {
      set rest [expr {$distance - abs($dx)}]
      set location [list $x1 [expr {$::scan_y + ($dy < 0 ? -$rest : $rest)}]]
    }
    set repeater [add_clock_buffer scan_clk_${name}$index $::trunk_buffer $location $input_net $loads]
    set loads [list [$repeater findITerm A]]
  }
  return $repeater
}

foreach branch {core trace} {
  set load [dict get $scan_loads $branch]
  add_repeaters $branch $scan_root_net [centre $load] $load
}

set nodes [lmap iterm [dict get $scan_loads lanes] {
  list [lindex [centre $iterm] 0] [list $iterm]
}]
set nodes [lsort -real -index 0 $nodes]
set level 3
while {[llength $nodes] > 1} {
  set parents {}
  foreach {first second} $nodes {
    lassign $first x_first loads_first
    lassign $second x_second loads_second
    set x [expr {($x_first + $x_second) / 2.0}]
    set node [add_clock_buffer scan_clk_lanes${level}_[llength $parents] $trunk_buffer [list $x $spine_y] \
      $scan_root_net [concat $loads_first $loads_second]]
    lappend parents [list $x [list [$node findITerm A]]]
  }
  set nodes $parents
  incr level -1
}
set lane_top [lindex $nodes 0 1 0]
add_repeaters lanes $scan_root_net [list [lindex $nodes 0 0] $spine_y] [list $lane_top]
dict set scan_loads lanes [list $lane_top]

# SCAN CLOCK BALANCE
# In shift every domain should see scan_clk at one arrival, that of the
# core_clk registers, which sit behind the trunk and cannot come earlier.
# The trace_clk, pclk and lane branches are padded in front of their mux
# input or H-tree. Padding costs nothing in functional mode, where
# scan_clk is stopped.
# Each domain's mean arrival is the branch's arrival at its mux input, the
# mux's scan path, and the functional tree behind the mux, which the
# functional clock gives. The lanes count with their view's rx_clk tree
# path, since in shift the lane's rx_clk mux passes its scan_clk pin into
# that tree. The view gives no path behind the scan_clk pin itself.
proc mean_by_clock {} {
  set found [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set sums [dict create]
    dict for {pin corners} $pins {
      dict for {corner time} $corners { dict lappend sums $corner [sta::time_sta_ui $time] }
    }
    dict set found $clock [dict map {corner times} $sums {mean $times}]
  }
  return $found
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [pin_name $iterm] }
  }
}

set register_means [mean_by_clock]
set behind_mux [dict create]
foreach {branch clock mux} [list core core_clk $core_mux trace trace_clk $trace_mux pclk pclk $pclk_mux] {
  set at_output [pin_arrival [output_pin $mux] $clock]
  dict set behind_mux $branch [dict map {corner time} [dict get $register_means $clock] {
    expr {$time - [dict get $at_output $corner]}
  }]
}

# The scan path is timed as data from the scan_clk port, with test_mode
# selecting scan_clk, and the functional mode is restored before repair.
# A clock created on the port and deleted again left OpenSTA reporting
# two clocks at every register.
unset_case_analysis [get_ports {test_mode scan_clk}]
set_case_analysis 1 [get_ports test_mode]
set_input_delay 0 -clock core_clk [get_ports scan_clk]

# Arrival of a rising edge from the port by corner, {corner ps}, midway
# between early and late.
proc scan_arrival {name} {
  sta::find_timing_cmd 0
  set vertex [lindex [[get_pins $name] vertices] 0]
  set times [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      dict lappend times [lindex [$path tag] 1] [$path arrival]
    }
    $paths finish
  }
  return [dict map {corner values} $times {
    sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }]
}

# Domain means in shift by corner: {domain {corner ps}}.
proc scan_domains {} {
  set domains [dict create]
  foreach {branch mux} [list core $::core_mux trace $::trace_mux pclk $::pclk_mux] {
    set at_input [scan_arrival [pin_name [lindex [dict get $::scan_loads $branch] 0]]]
    set at_output [scan_arrival [output_pin $mux]]
    dict set domains $branch [dict map {corner time} $at_output {
      expr {$time + [dict get $::behind_mux $branch $corner]}
    }]
    dict set domains ${branch}_input $at_input
  }
  set lane_means [dict create]
  foreach lane $::lanes {
    dict for {corner time} [scan_arrival [pin_name [$lane findITerm scan_clk]]] {
      set tree [lane_tree_latency $corner rx_clk]
      dict lappend lane_means $corner [expr {$time + ($tree eq {} ? 0.0 : [mean $tree])}]
    }
  }
  dict set domains lanes [dict map {corner times} $lane_means {mean $times}]
  dict set domains lanes_input [scan_arrival [pin_name [lindex [dict get $::scan_loads lanes] 0]]]
  return $domains
}

proc report_scan_domains {} {
  set domains [scan_domains]
  puts [format "%-8s %12s %12s %12s %12s" domain SS_input_ps SS_mean_ps FF_input_ps FF_mean_ps]
  foreach branch {core trace pclk lanes} {
    puts [format "%-8s %12.1f %12.1f %12.1f %12.1f" $branch \
      [dict get $domains ${branch}_input SS] [dict get $domains $branch SS] \
      [dict get $domains ${branch}_input FF] [dict get $domains $branch FF]]
  }
  return $domains
}

# Pads in front of each branch's input up to the core_clk registers' mean
# at SS, one at a time, each judged by the arrival it gives.
proc pad_scan_branches {domains} {
  set target [dict get $domains core SS]
  set added 0
  foreach branch {trace pclk lanes} {
    set input [lindex [dict get $::scan_loads $branch] 0]
    set short [expr {$target - [dict get $domains $branch SS]}]
    set before [dict get [scan_arrival [pin_name $input]] SS]
    set step [expr {$::scan_pad_steps eq {} ? 20.0 : [mean $::scan_pad_steps]}]
    for {set stage 0} {$short > $step / 2.0 && $stage < 40} {incr stage} {
      add_clock_buffer scan_clk_pad$::scan_pad_count $::clock_root_buffer [centre $input] [$input getNet] [list $input]
      incr ::scan_pad_count
      set now [dict get [scan_arrival [pin_name $input]] SS]
      set step [expr {$now - $before}]
      if {$step > 0.0} { lappend ::scan_pad_steps $step }
      set short [expr {$short - $step}]
      set before $now
    }
    if {$stage > 0} {
      puts [format "  %-6s %2d pad buffers, %.1f ps short of the target at SS" $branch $stage $short]
    }
    incr added $stage
  }
  return $added
}

detailed_placement
estimate_parasitics -placement
puts "Scan clock before its pads"
set domains [report_scan_domains]
set scan_pad_count 0
set scan_pad_steps {}
set added [pad_scan_branches $domains]
for {set round 1} {$added > 0 && $round < 4} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  puts "Scan pad round $round"
  set added [pad_scan_branches [scan_domains]]
}
detailed_placement
estimate_parasitics -placement
puts "Scan clock pad buffers: $scan_pad_count"
report_scan_domains

unset_input_delay -clock core_clk [get_ports scan_clk]
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports {test_mode scan_clk}]

# SETUP AND HOLD REPAIR
# Both corners are loaded (CORNERS): setup is repaired at SS and hold at
# SS and FF together, with a margin for extraction at sign-off.
# Hold repair puts its delay cells next to the driver, which for an input
# is the port, and every port must meet its buffer. The nets from the
# input ports to their buffers are left out, and stay marked in the
# database for the repair after global routing.
repair_timing -setup -skip_last_gasp -max_utilization 75
foreach port [$block getBTerms] {
  if {[$port getIoType] eq "INPUT"} { [$port getNet] setDoNotTouch 1 }
}
repair_hold -hold_margin $hold_margin -max_utilization 75
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS AND REPORTS
estimate_parasitics -placement
check_constrained
report_clock_trees
report_taps
report_leaves
report_stage_timing
report_hold_cells

save_stage 6_1_cts
