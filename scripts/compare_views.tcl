set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set side $::env(SIDE)
set work_dir $::env(WORK_DIR)
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $work_dir

# PORT GROUPS
# Name, direction, ports and the clock of the functional mode. Shift mode
# times every group on scan_clk.
if {$level eq "lta_lane"} {
  set groups {
    {rx inputs} input {rx_data[*] rx_valid} rx_clk
    {cfg inputs} input {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]} core_clk
    {lane outputs} output {lane_valid lane_data[*] lane_tag[*] lane_event[*] lane_idle} core_clk
    {cfg outputs} output {cfg_ack cfg_err cfg_rdata[*]} core_clk
  }
} else {
  set groups {}
  for {set lane 0} {$lane < 8} {incr lane} {
    lappend groups "rx inputs $lane" input "rx_data_$lane\[*\] rx_valid_$lane" rx_clk_$lane
  }
  lappend groups {trace input} input {trace_ready} trace_clk
  lappend groups {trace outputs} output {trace_data[*] trace_valid} trace_clk
  lappend groups {trigger input} input {arm_in} core_clk
  lappend groups {trigger output} output {trig_out} core_clk
  lappend groups {apb inputs} input {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} pclk
  lappend groups {apb outputs} output {apb_prdata[*] apb_pready apb_pslverr} pclk
}
if {$mode eq "shift"} {
  lappend groups {chain inputs} input {scan_in[*]} scan_clk {chain outputs} output {scan_out[*]} scan_clk
  set groups [concat {*}[lmap {name direction ports clock} $groups { list $name $direction $ports scan_clk }]]
}

# DESIGN
# The netlist side is the level's own netlist with sign-off's SPEF, and
# the top's netlist reads the lane's view of the same mode and corner. The
# view side places the timing view alone in a wrapper with the same ports.
if {$side eq "netlist"} {
  foreach vt {LVT RVT SLVT} {
    read_liberty $liberty_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $::env(MACROS) {
    read_liberty $liberty_dir/$macro.lib
  }
  if {[info exists ::env(BLOCK_VIEW)]} {
    read_liberty $::env(BLOCK_VIEW)
  }
  read_verilog $::env(NETLIST)
  link_design $level
} else {
  read_liberty $::env(VIEW)
  set cell [lindex [get_lib_cells */$level] 0]
  if {$cell eq ""} {
    error "$::env(VIEW) has no cell $level"
  }
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set name [$port name]
    set range ""
    if {[$port is_bus]} {
      set members [$port member_iterator]
      set bits {}
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [[$members next] name] -> bit
        lappend bits $bit
      }
      $members finish
      set range "\[[lindex $bits 0]:[lindex $bits end]\] "
    }
    lappend names $name
    lappend declarations "  [get_property $port direction] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  $ports finish
  set wrapper_file $work_dir/${level}_wrapper.v
  set wrapper [open $wrapper_file w]
  puts $wrapper "module ${level}_wrapper ([join $names {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  $level u_view (\n[join $connections ,\n]\n  );"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $wrapper_file
  link_design ${level}_wrapper
}

# CONSTRAINTS
# The mode's own constraints in both sessions, read as the views were
# written. Port drivers and derates are left out (the top's common
# constraints have no switch for this, so both commands are ignored), and
# in shift mode test_mode is free so that the clock gates pass the rising
# edge. The port budgets count from the clock edge at the port, which the
# wrapper can reproduce, rather than from a register's mean arrival.
set ::timing_view 1
set ignored_commands [expr {$level eq "lta_top" ? {set_driving_cell set_timing_derate} : {}}]
foreach command $ignored_commands {
  rename ::$command ::kept_$command
  proc ::$command {args} {}
}
read_sdc $::env(SDC)
foreach command $ignored_commands {
  rename ::$command {}
  rename ::kept_$command ::$command
}
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}
set_propagated_clock [all_clocks]

# PARASITICS
if {$side eq "netlist"} {
  sta::redirect_string_begin
  read_spef $::env(SPEF)
  set messages [sta::redirect_string_end]
  set lost [lsearch -all -inline -regexp [split $messages \n] {not found}]
  if {[llength $lost]} {
    error "[llength $lost] names of $::env(SPEF) not found in $::env(NETLIST) ([string trim [lindex $lost 0]])"
  }
}

# FIGURES
# Worst setup and hold slack of each input against its clock, and worst
# slack of the latest and the earliest clock-to-output path of each output,
# in ps. Both sessions share every constraint, so a difference in slack
# is a difference in the figure the view holds.
proc worst_slack {side args} {
  set path_ends [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $path_ends]} {
    return none
  }
  set path_end [lindex $path_ends 0]
  set slack [sta::time_sta_ui [$path_end slack]]

  # A latch that borrows shows no slack at its D pin. Its setup figure is
  # the slack against the closing edge, the time it could still borrow.
  if {$side eq "max" && [$path_end is_latch_check]} {
    sta::redirect_string_begin
    report_checks {*}$args -path_delay max
    set report [sta::redirect_string_end]
    if {![regexp {max time borrow\s+(-?[0-9.]+)} $report -> borrow_limit]
        || ![regexp {actual time borrow\s+(-?[0-9.]+)} $report -> borrowed]} {
      error "no borrowing figures in the latch report for $args"
    }
    set slack [expr {$slack + $borrow_limit - $borrowed}]
  }
  return [format %.2f $slack]
}

set figures {}
foreach {name direction patterns clock_name} $groups {
  set clock [get_clocks $clock_name]
  foreach port [get_ports $patterns] {
    set port_name [get_full_name $port]
    if {$direction eq "input"} {
      dict set figures $name $port_name setup [worst_slack max -from $port -to $clock]
      dict set figures $name $port_name hold [worst_slack min -from $port -to $clock]
    } else {
      dict set figures $name $port_name latest [worst_slack max -from $clock -to $port]
      dict set figures $name $port_name earliest [worst_slack min -from $clock -to $port]
    }
  }
}

if {$side eq "netlist"} {
  set out [open $::env(FIGURES) w]
  puts $out $figures
  close $out
  puts "NETLIST FIGURES WRITTEN: $::env(FIGURES)"
  exit 0
}

# COMPARISON
set tolerance $::env(TOLERANCE)
set figures_file [open $::env(FIGURES)]
set netlist_figures [read $figures_file]
close $figures_file
set failures 0
set compared 0
foreach {name direction patterns clock_name} $groups {
  set worst {}
  set one_sided {}
  set timed 0
  dict for {port checks} [dict get $figures $name] {
    dict for {check view_slack} $checks {
      set netlist_slack [dict get $netlist_figures $name $port $check]
      if {$view_slack eq "none" && $netlist_slack eq "none"} continue
      if {$view_slack eq "none" || $netlist_slack eq "none"} {
        lappend one_sided "$port $check (view $view_slack, netlist $netlist_slack)"
        continue
      }
      incr timed
      set difference [expr {$view_slack - $netlist_slack}]
      if {![dict exists $worst $check] || abs($difference) > abs([lindex [dict get $worst $check] 0])} {
        dict set worst $check [list $difference $port $netlist_slack $view_slack]
      }
    }
  }

  set parts {}
  set verdict PASS
  foreach check [dict keys $worst] {
    lassign [dict get $worst $check] difference port netlist_slack view_slack
    if {abs($difference) > $tolerance} { set verdict FAIL }
    lappend parts [format "%s %+.1f ps at %s (slack %.1f netlist, %.1f view)" \
      $check $difference $port $netlist_slack $view_slack]
  }
  if {[llength $one_sided]} {
    set verdict FAIL
    lappend parts "timed on one side only: [llength $one_sided] ([lindex $one_sided 0])"
  }
  if {!$timed && ![llength $one_sided]} {
    puts "UNTIMED $name $mode $corner: neither the netlist nor the view times a port of the group"
    continue
  }
  if {$verdict eq "FAIL"} { incr failures }
  incr compared
  puts [format "%s %s %s %s: %s (%d figures, tolerance %s ps)" \
    $verdict $name $mode $corner [join $parts {, }] $timed $tolerance]
}

if {!$compared} {
  puts "VIEW COMPARISON FAILED: $level $mode $corner, no group is timed"
  exit 1
}
if {$failures} {
  puts "VIEW COMPARISON FAILED: $level $mode $corner"
  exit 1
}
puts "VIEW COMPARISON PASSED: $level $mode $corner"
