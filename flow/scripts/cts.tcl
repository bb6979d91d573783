source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
open_stage 5_place

# The platform estimates clock wires at 51 ohm/um; the tree runs on M5.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put every SRAM on a macro tree of its own, clocked
# well ahead of the registers around it. The clock pins are taken off
# before the tree and hung on the leaf of their own registers after it.
set block [ord::get_db_block]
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

# CLOCK TREES
# The trees are built behind the root gates. Balancing levels keeps the
# register banks' write-enable gates in step with the ungated leaves.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# DELAY CHAINS
# The tree builder pads branches with chains of its root buffer, and the
# chains ahead of the root gates run in idle. Into one buffer input a
# small buffer has about the same delay for a sixth of the power.
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $clock_delay_buffer]
  }
}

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

# Each macro clock pin joins the leaf that clocks most of the registers on
# its side of the macro (those driving its inputs and, for the read side,
# those taking its data), among the leaves of the net it was on.
foreach macro_clock $macro_clocks {
  lassign $macro_clock inst pin net_name
  set name [$inst getName]
  if {$pin eq "wclk"} {
    set registers [get_fanin -flat -only_cells -startpoints_only \
      -to [get_pins "$name/wen_in $name/waddr_in* $name/wdata_in*"]]
  } else {
    set registers [concat \
      [get_fanin -flat -only_cells -startpoints_only -to [get_pins "$name/ren_in $name/raddr_in*"]] \
      [get_fanout -flat -only_cells -endpoints_only -from [get_pins $name/rdata_out*]]]
  }
  set leaves [dict create]
  foreach cell $registers {
    set register [sta::sta_to_db_inst $cell]
    if {$register eq "NULL" || [$register findITerm CLK] eq "NULL"} continue
    set leaf [[$register findITerm CLK] getNet]
    if {$leaf eq "NULL" || [tree_root_net $leaf] ne $net_name} continue
    dict incr leaves [$leaf getName]
  }
  if {[dict size $leaves] == 0} {
    foreach cell [lrange $registers 0 9] {
      set register [sta::sta_to_db_inst $cell]
      if {$register eq "NULL" || [$register findITerm CLK] eq "NULL"} continue
      set leaf [[$register findITerm CLK] getNet]
      puts "  [$register getName] on [$leaf getName] from [tree_root_net $leaf]"
    }
    error "no leaf of $net_name clocks the registers at $name/$pin"
  }
  set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  [$inst findITerm $pin] connect [$block findNet $leaf_name]
  puts "$name/$pin on $leaf_name ([dict get $leaves $leaf_name] of [llength $registers] registers)"
}

# PORT BUDGETS
# The port delays count from the mean clock arrival, which exists only
# now. The constraints are read again with the tree in place.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_trees

# SETUP AND HOLD REPAIR
# Both corners are loaded (CORNERS): setup is repaired at SS and hold at
# SS and FF together, with a margin for extraction at sign-off.
repair_timing -setup -skip_last_gasp -max_utilization 75
# Hold repair puts its delay cells next to the driver, which for an input
# is the port, and every port must meet its buffer. The nets from the
# input ports to their buffers are left out, and stay marked in the
# database for the repair after global routing.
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
report_stage_timing
report_hold_cells

save_stage 6_1_cts
