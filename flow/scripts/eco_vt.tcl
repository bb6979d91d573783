source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

# LAST SETUP REPAIR ON THE ROUTED TOP
# The functional fix session repairs setup before the fix session's route
# on the guides, on its own estimate of the nets that it changes. On a
# copy of top-release-3's database it left +15.1 ps on that estimate, and
# sign-off read -16.1 ps after the route on one lane 7 configuration
# input (top-eco-trial-5). This stage reads the routed top on its
# extracted wires and mends the last setup misses by swapping cells to a
# faster threshold flavour only: a swap keeps the cell's outline and pins,
# so every wire stays as routed and no placement or route follows.
#
# Two steps, each a session of its own (VT_STEP). "find" lets the resizer
# choose the swaps and writes them to 6_5_eco_vt.swaps. The resizer's
# swaps need the global router's incremental mode (without it the first
# swap crashed in the router's callback, GRouteDbCbk::instItermsDirty),
# and that mode took up the wires of the swapped cell's nets (5 nets
# without wires on top-eco-trial-5's database). So "apply" reads the
# routed top afresh, swaps the masters in the database alone, checks that
# every wire is still there, and times the result on the extracted wires.
# It fails if anything but a flavour swap changed, if a net lost its
# wires, or if hold on its estimate went below zero.
set ::clock_tree_built 1
set setup_margin 5
set step $::env(VT_STEP)
set swap_file $stage_dir/6_5_eco_vt.swaps
open_stage 6_4_eco_fix
set block [ord::get_db_block]
extract_wires eco_vt_$step

# The flow's constraints time the scan flops' SI pins at the functional
# clock's period for hold repair. Sign-off's functional mode drops them
# (scan_en low, scripts/prove_scan_select.sh), so setup repair leaves
# them out, as the functional sessions of flow/scripts/eco.tcl do.
set si_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SI"]
set_false_path -setup -to $si_pins
report_stage_timing

proc flavourless {master} {
  return [regsub {_(L|R|SL)$} $master {}]
}

if {$step eq "find"} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  repair_timing -setup -sequence vt_swap -skip_last_gasp -setup_margin $setup_margin -max_utilization 80
  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "the flavour swap added $name"
    }
    set old_master [dict get $before $name]
    set new_master [[$inst getMaster] getName]
    if {$old_master eq $new_master} continue
    if {[flavourless $old_master] ne [flavourless $new_master]} {
      error "$name changed from $old_master to $new_master, which is not a flavour swap"
    }
    lappend swaps [list $name $old_master $new_master]
  }
  if {[llength [$block getInsts]] != [dict size $before]} {
    error "the flavour swap removed cells"
  }
  set file [open $swap_file w]
  foreach swap $swaps {
    puts $file $swap
  }
  close $file
  puts "ECO: [llength $swaps] flavour swaps found"
  exit
}

# APPLY
proc cells_without_wires {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend found [$net getName]
    }
  }
  return $found
}
set file [open $swap_file]
set swaps [split [string trim [read $file]] \n]
close $file
set db [ord::get_db]
foreach swap $swaps {
  if {$swap eq ""} continue
  lassign $swap name old_master new_master
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old_master} {
    error "$name is not a $old_master in the routed top"
  }
  set master [$db findMaster $new_master]
  if {$master eq "NULL" || [flavourless $old_master] ne [flavourless $new_master]} {
    error "$new_master is not a flavour of $old_master"
  }
  if {![$inst swapMaster $master]} {
    error "$name could not take $new_master"
  }
}
puts "ECO: [llength $swaps] cells swapped to another flavour"
set unrouted [cells_without_wires]
if {[llength $unrouted] || ![design_is_routed]} {
  error "[llength $unrouted] nets are left without wires ([lrange $unrouted 0 4])"
}
check_placement -verbose
save_stage 6_5_eco_vt

extract_wires 6_5_eco_vt
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_stage_timing
if {$hold < 0} {
  error [format "hold went to %.1f ps in the flavour swap" $hold]
}
