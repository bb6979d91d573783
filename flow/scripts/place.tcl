source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] reports.tcl]
open_stage 3_pdn

# SEQUENCER FENCE
# The table loop (read data, compare, next address) closes within one
# core_clk cycle through no register, so every sequencer cell is fenced
# into the gap between the two tables, whose pins face it, and a strip
# under them. The fence is exclusive, and the strip leaves the west edge
# to the APB bridge below it.
if {[info exists sequencer_fence_depth]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tables {}
  set sequencer_cells {}
  foreach inst [$block getInsts] {
    if {![string match u_sequencer/* [$inst getName]]} continue
    if {[[$inst getMaster] isBlock]} {
      lappend tables [$inst getBBox]
    } else {
      lappend sequencer_cells $inst
    }
  }
  lassign [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $tables] west_table east_table
  set keepout [expr {round($macro_keepout * $dbu)}]
  set table_bottom [expr {min([$west_table yMin], [$east_table yMin])}]
  set fence_bottom [expr {$table_bottom - round($sequencer_fence_depth * $dbu)}]

  set region [odb::dbRegion_create $block sequencer]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {[$west_table xMax] + $keepout}] $table_bottom \
    [expr {[$east_table xMin] - $keepout}] [$west_table yMax]
  odb::dbBox_create $region [$west_table xMin] $fence_bottom [$east_table xMax] $table_bottom
  set group [odb::dbGroup_create $region sequencer]
  foreach inst $sequencer_cells {
    $group addInst $inst
  }
  puts "Sequencer fence: [llength $sequencer_cells] cells"
}

# PORT STRIP
# The rows under the lanes hold only the lane inputs' port buffers. A
# blockage keeps global placement out of them until the buffers are in.
set strip_blockage {}
if {[info exists port_strip_rows]} {
  set block [ord::get_db_block]
  set lane_bottom {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lta_lane"} { lappend lane_bottom [[$inst getBBox] yMin] }
  }
  set core [$block getCoreArea]
  set strip_blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] \
    [tcl::mathfunc::min {*}$lane_bottom]]
}

# GLOBAL PLACEMENT
set density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.62}]
set congestion_option {}
if {[info exists congestion_target]} {
  set congestion_option [list -routability_target_rc_metric $congestion_target]
}
estimate_parasitics -placement
global_placement -timing_driven -routability_driven -density $density {*}$congestion_option

# SCAN CHAINS
# Lane: one chain per clock domain. Top: one chain per branch, chains 16
# to 19 after the lanes' sixteen.
if {$level eq "lta_lane"} {
  set chains {
    {{scan_in[0]} {scan_out[0]} rx_clk any}
    {{scan_in[1]} {scan_out[1]} core_clk any}
  }
} else {
  set chains {
    {{scan_in[16]} {scan_out[16]} core_clk gated}
    {{scan_in[17]} {scan_out[17]} core_clk ungated}
    {{scan_in[18]} {scan_out[18]} trace_clk any}
    {{scan_in[19]} {scan_out[19]} pclk any}
  }
}
stitch_scan_chains $chains
save_stage 4_global_place

# PORT BUFFERS AND REPAIR
# Every port meets a buffer at its pin. test_mode, scan_en and scan_in
# are constants in functional mode, which hides their nets from port
# buffering and repair, so they are freed for both.
# At the top the lanes' rx_clk runs straight up into each lane's clock
# mux.
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
if {$strip_blockage ne {}} {
  odb::dbBlockage_destroy $strip_blockage
}
set straight_nets [get_nets -quiet {rx_clk_*}]
if {[llength $straight_nets] > 0} {
  set_dont_touch $straight_nets
}
# The delay cells are freed for hold repair, and buffer_ports would take
# one as the smallest buffer, so they are barred while it runs.
set_dont_use [get_lib_cells {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}]
buffer_ports -inputs -outputs
set_cell_use
if {[llength $straight_nets] > 0} {
  unset_dont_touch $straight_nets
}
estimate_parasitics -placement
# Without a fanout limit, repair buffers a high-fanout net such as a
# synchronized reset by slew alone, as a chain of buffers. The limit
# holds for this stage only, and makes it a tree.
if {[info exists max_fanout]} {
  set_max_fanout $max_fanout [current_design]
}
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode scan_in[*]}]

if {[info exists ::env(SETUP_REPAIR)] && $::env(SETUP_REPAIR)} {
  repair_timing -setup -skip_last_gasp -max_utilization 70
}

# Repair buffers join no group. Those that repair named in the sequencer
# or left inside the fence join it, because legalization finds them no
# row there otherwise. One left over a table found no row within reach.
if {[info exists sequencer_fence_depth]} {
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    if {[string match u_sequencer/* [$inst getName]]} {
      $group addInst $inst
      continue
    }
    set location [$inst getBBox]
    foreach boundary [$region getBoundaries] {
      if {[$location xMin] >= [$boundary xMin] && [$location xMin] < [$boundary xMax] &&
          [$location yMin] >= [$boundary yMin] && [$location yMin] < [$boundary yMax]} {
        $group addInst $inst
        break
      }
    }
  }
}
detailed_placement

# check_placement stops with a vector range error on a database that has
# a region once it is legalized, so the fence goes after legalization.
# Later stages move cells only within legalization distance.
if {[info exists sequencer_fence_depth]} {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
optimize_mirroring
check_placement -verbose
check_macros

# CHECKS AND REPORTS
estimate_parasitics -placement
check_constrained
report_stage_timing
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 5_place
