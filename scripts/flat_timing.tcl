# LIBRARIES
# One corner per session. The SRAM macros have a typical view only, which
# serves every corner.
set corner $::env(CORNER)
set mode $::env(MODE)
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $liberty_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set srams {fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64 fakeregfile_128x64}
foreach sram $srams {
  read_liberty $liberty_dir/$sram.lib
}

# NETLISTS
# The lane's final netlist defines lta_lane, so every lane instance is
# timed through its own cells rather than its Liberty view.
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design lta_top

# Taps and fillers have no Liberty and link as black boxes. Any other cell
# without a view stops the run.
set missing {}
foreach inst [get_cells -hierarchical *] {
  if {[$inst is_leaf] && [[$inst cell] liberty_cell] eq "NULL"} {
    set cell_name [get_name [$inst cell]]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell_name]} { dict lappend missing $cell_name [get_full_name $inst] }
  }
}
if {[dict size $missing]} {
  error "cells without a timing view: [join [dict keys $missing] {, }] ([lindex [dict values $missing] 0 0] and others)"
}

set lanes {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "lta_lane"} { lappend lanes [get_name $cell] }
}
if {[llength $lanes] != 8} {
  error "expected 8 lane instances, found [llength $lanes]: $lanes"
}

# PARASITICS
# The top's SPEF comes first. A lane's SPEF read under its instance then
# adds the lane's side of each net through a lane pin to the top's
# network of that net, so that the driver sees the whole net.
# The timer's divider stays "/" although the SPEFs declare "|". A flat
# name such as u_link3/_063_ is an escaped identifier in the netlists, and
# the reader finds it only when it may take that "/" for a divider and try
# the escaped form. A name that the netlist lacks means the SPEF belongs
# to another layout, which fails the run.
proc read_parasitics {file args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $file} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  set lost [lsearch -all -inline -regexp [split $text \n] {not found}]
  if {[llength $lost]} {
    set where [expr {[llength $args] ? "$file under [lindex $args end]" : $file}]
    lappend ::spef_faults "[llength $lost] names of $where not found ([string trim [lindex $lost 0]])"
  }
}

proc read_all_parasitics {} {
  set ::spef_faults {}
  read_parasitics $::env(TOP_SPEF)
  foreach lane $::lanes {
    read_parasitics $::env(LANE_SPEF) -path $lane
  }
}

read_all_parasitics

# CONSTRAINTS
# Clocks are propagated and the port budgets count from their mean
# arrival. All parasitics are read again afterwards, because a port load
# set after a SPEF is timed wrongly until the SPEF is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# A clock gate whose test enable is held at 1 passes no rising edge in
# this timer, which would leave every gated register untimed in shift.
# test_mode is freed: the functional clock ports stay held at 0, so the
# muxes still pass scan_clk alone.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_all_parasitics

# The lane's register file has a typical view only. The lane's own
# constraints derate it by 10%, and the top's do not name it.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# The lane's own crossings between its rx_clk and core_clk, as its
# constraints bound them. The top's constraints see the lanes as views
# and leave them out.
if {$mode eq "func"} {
  foreach lane $lanes {
    regexp {(\d+)$} $lane -> index
    set rx_clock [get_clocks rx_clk_$index]
    set_max_delay 888.8 -ignore_clock_latency -from $rx_clock -to [get_clocks core_clk]
    set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to $rx_clock
    set_false_path -hold -from $rx_clock -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to $rx_clock
  }
}

set failures 0

# ANNOTATION
# Every driver with a load must carry parasitics. Extraction leaves out
# nets that reach no load (the tree's dummy loads, unused SRAM outputs).
proc has_load {pin} {
  set loaded 0
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} { set loaded 1 }
  }
  $edges finish
  return $loaded
}

# Loaded drivers, top input ports included
set drivers [get_pins -hierarchical -filter "direction == output && is_hierarchical == 0" *]
foreach port [all_inputs] {
  lappend drivers [sta::get_port_pin $port]
}
set total 0
foreach pin $drivers {
  if {[has_load $pin]} { incr total }
}

# Drivers without full parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set counts {}
set loaded {}
set unloaded 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    dict set counts $kind $count
    continue
  }
  if {![regexp {^ \S} $line]} continue
  set name [string trim $line]
  set pin [get_pins -quiet $name]
  if {![llength $pin] && [llength [get_ports -quiet $name]] == 1} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {[llength $pin] != 1} {
    lappend loaded "$name (not found)"
  } elseif {[has_load $pin]} {
    lappend loaded $name
  } else {
    incr unloaded
  }
}
set annotated [expr {$total - [llength $loaded]}]
set faults $spef_faults
if {[llength $loaded]} {
  lappend faults "[llength $loaded] without full parasitics ([join [lrange $loaded 0 2] {, }])"
}
if {[dict size $counts] != 2} {
  lappend faults "the annotation report gave no counts"
}
if {[llength $faults]} {
  puts "FAIL parasitics: $annotated of $total loaded nets annotated; [join $faults {; }]"
  incr failures
} else {
  puts "PASS parasitics: $annotated of $total loaded nets annotated ($unloaded drivers without a load have none)"
}

# SLACK
foreach {check side} {setup max hold min} {
  set path_ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
  if {![llength $path_ends]} {
    puts "FAIL $check $mode $corner: no path is timed"
    incr failures
    continue
  }
  set worst [lindex $path_ends 0]
  set slack [sta::time_sta_ui [$worst slack]]
  set clock [$worst target_clk]
  set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failures }
  puts [format "%s %s %s %s: worst slack %.1f ps at %s (%s)" $verdict $check $mode $corner \
    $slack [get_full_name [$worst pin]] [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]]
}

# CLOCK TREE ACROSS THE HIERARCHY
# Latency, skew and insertion delay as the specification defines them
# (section Clocks): a flip-flop's latency is the mean of its early and
# late arrival, skew is the spread of latency in a group, and insertion
# delay is the largest latency. Clock gates, SRAMs and the scan lockup
# latches are no sinks.
if {$mode eq "func"} {
  lassign $::env(CLOCK_LIMITS) clock lane_skew_limit hierarchy_skew_limit insertion_limit
  sta::worst_slack_cmd max
  set groups {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell_name [get_name [[$pin instance] cell]]
    if {$cell_name in $srams || [regexp {^(DLL|DHL)} $cell_name]} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set early {}
    set late {}
    dict for {key time} [::clock_arrival::edges $vertex $edge min] {
      if {[lindex $key 0] eq $clock} { lappend early [sta::time_sta_ui $time] }
    }
    dict for {key time} [::clock_arrival::edges $vertex $edge max] {
      if {[lindex $key 0] eq $clock} { lappend late [sta::time_sta_ui $time] }
    }
    if {![llength $early] || ![llength $late]} continue
    set early [tcl::mathfunc::min {*}$early]
    set late [tcl::mathfunc::max {*}$late]
    set name [get_full_name $pin]
    set group [expr {[regexp {^(u_lane\d+)/} $name -> lane] ? $lane : "top"}]
    dict lappend groups $group [list $early $late [expr {($early + $late) / 2.0}] $name]
  }

  if {![dict size $groups]} {
    puts "FAIL $clock $corner: reaches no register"
    incr failures
  } else {
    puts [format "%-8s %9s %9s %9s %9s %9s %9s" group registers early_min late_max mean_min mean_max skew]
    set all {}
    set spreads {}
    foreach group [lsort -dictionary [dict keys $groups]] {
      set rows [dict get $groups $group]
      set all [concat $all $rows]
      set early_min [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]]
      set late_max [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 1 }]]
      set means [lmap row $rows { lindex $row 2 }]
      set mean_min [tcl::mathfunc::min {*}$means]
      set mean_max [tcl::mathfunc::max {*}$means]
      dict set spreads $group [expr {$mean_max - $mean_min}]
      puts [format "%-8s %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $group [llength $rows] \
        $early_min $late_max $mean_min $mean_max [expr {$mean_max - $mean_min}]]
    }

    if {[info exists ::env(LATENCY_FILE)]} {
      set latency_file [open $::env(LATENCY_FILE) w]
      dict for {group rows} $groups {
        foreach row $rows {
          lassign $row early late mean name
          set cell [get_name [[get_cells -of_objects [get_pins $name]] liberty_cell]]
          puts $latency_file [format "%s %.1f %.1f %.1f %s %s" $group $early $late $mean $cell $name]
        }
      }
      close $latency_file
    }

    # Earliest and latest register of each group
    foreach group [lsort -dictionary [dict keys $groups]] {
      set rows [lsort -real -index 2 [dict get $groups $group]]
      foreach {label row} [list earliest [lindex $rows 0] latest [lindex $rows end]] {
        puts [format "%-8s %-8s %9.1f %s" $group $label [lindex $row 2] [lindex $row 3]]
      }
    }

    set reached [llength [lsearch -all -regexp [dict keys $groups] {^u_lane}]]
    if {$reached != [llength $lanes]} {
      puts "FAIL $clock $corner: reaches the registers of $reached of [llength $lanes] lanes"
      incr failures
    }
    dict for {group spread} $spreads {
      if {$group eq "top"} continue
      set verdict [expr {$spread <= $lane_skew_limit ? "PASS" : "FAIL"}]
      if {$verdict eq "FAIL"} { incr failures }
      puts [format "%s %s skew %s %s: %.1f ps (limit %s)" $verdict $clock $group $corner $spread $lane_skew_limit]
    }
    set means [lmap row $all { lindex $row 2 }]
    set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    set verdict [expr {$spread <= $hierarchy_skew_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "%s %s skew across the hierarchy %s: %.1f ps over %d registers (limit %s)" \
      $verdict $clock $corner $spread [llength $all] $hierarchy_skew_limit]
    set insertion [tcl::mathfunc::max {*}$means]
    set verdict [expr {$insertion <= $insertion_limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "%s %s insertion %s: %.1f ps at the latest register (limit %s)" \
      $verdict $clock $corner $insertion $insertion_limit]
  }
}

if {$failures} {
  puts "FLAT TIMING FAILED: $mode $corner"
  exit 1
}
puts "FLAT TIMING PASSED: $mode $corner"
