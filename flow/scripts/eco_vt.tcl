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

# The flow's constraints time the scan flops' SI pins at the functional
# clock's period for hold repair. Sign-off's functional mode drops them
# (scan_en low, scripts/prove_scan_select.sh), so setup repair leaves
# them out, as the functional sessions of flow/scripts/eco.tcl do.
proc drop_si_setup {} {
  set si_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SI"]
  set_false_path -setup -to $si_pins
}

proc flavourless {master} {
  return [regsub {_(L|R|SL)$} $master {}]
}

# The next faster flavour of a master, or nothing: SLVT is faster than
# LVT, and LVT than RVT.
proc faster_flavour {master_name} {
  set next [dict create R L L SL]
  if {![regexp {^(.*)_(L|R|SL)$} $master_name -> base flavour] || ![dict exists $next $flavour]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${base}_[dict get $next $flavour]]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# Swaps each named cell to its next faster flavour.
proc swap_faster {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL" || [$inst isBlock]} {
      puts "ECO: no flavour swap for the slew at the driver $name"
      continue
    }
    set master [faster_flavour [[$inst getMaster] getName]]
    if {$master eq ""} {
      puts "ECO: $name has no faster flavour"
      continue
    }
    $inst swapMaster $master
  }
}

if {$step eq "find"} {
  extract_wires eco_vt_find
  drop_si_setup
  report_stage_timing
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  # SLEWS
  # The fix session's route can leave a pin just over the slew limit:
  # 0.3209 ns against 0.32 at u_sequencer/place4070/A, behind an INVx1 of
  # the RVT flavour, after this stage's second build (top-signoff-7). Every
  # pin over 95% of the limit on the extracted wires gets its driver
  # swapped to the next faster flavour, which drives harder through the
  # same pins, in up to three rounds.
  set_max_transition 304 [current_design]
  for {set round 0} {$round < 3} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers [dict create]
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] != 1} continue
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    if {![dict size $drivers]} break
    swap_faster [dict keys $drivers]
  }
  set_max_transition 320 [current_design]
  report_check_types -max_slew -violators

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
# The database is saved before any extraction, which drops the router's
# patches: saved after it, the GDS lacked nine M2 patches of the database
# (sign-off's gds/wires after this stage's first build, top-signoff-6).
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
set swaps [lsearch -all -inline -not -exact [split [string trim [read $file]] \n] {}]
close $file
set db [ord::get_db]
foreach swap $swaps {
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
drop_si_setup
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_stage_timing
if {$hold < 0} {
  error [format "hold went to %.1f ps in the flavour swap" $hold]
}
