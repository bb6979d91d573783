# The mini lane's netlist (SIDE=netlist) or one of its views (SIDE=view,
# VIEW=file) under the same constraints: the worst slack of the latest
# and the earliest path from each clock to each output, as
# scripts/compare_views.tcl measures them. The view side compares its
# figures with the netlist's (FIGURES) within TOLERANCE ps.
set here [file dirname [file normalize [info script]]]
set side $::env(SIDE)
if {$side eq "netlist"} {
  set asap7 $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  read_liberty $asap7/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
  read_liberty $asap7/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
  read_liberty $asap7/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
  read_verilog $here/mini_lane.v
  link_design mini_lane
} else {
  read_liberty $::env(VIEW)
  read_verilog $here/mini_lane_wrapper.v
  link_design mini_lane_wrapper
}
read_sdc $here/mini_lane.sdc
set_propagated_clock [all_clocks]

proc worst_slack {side clock port} {
  set path_ends [find_timing_paths -path_delay $side -from $clock -to $port -group_path_count 1 -sort_by_slack]
  if {![llength $path_ends]} {
    return none
  }
  return [format %.2f [sta::time_sta_ui [[lindex $path_ends 0] slack]]]
}

set figures {}
foreach {ports clock} {{o0 ob[*] o3} clk o0 clk2} {
  foreach port [get_ports $ports] {
    set name "[get_full_name $port] from $clock"
    dict set figures $name latest [worst_slack max [get_clocks $clock] $port]
    dict set figures $name earliest [worst_slack min [get_clocks $clock] $port]
  }
}
if {$side eq "netlist"} {
  set file [open $::env(FIGURES) w]
  puts $file $figures
  close $file
  exit 0
}

set file [open $::env(FIGURES)]
set netlist [read $file]
close $file
set view [file tail $::env(VIEW)]
set failed 0
dict for {name checks} $figures {
  dict for {check slack} $checks {
    set reference [dict get $netlist $name $check]
    set difference [expr {$slack - $reference}]
    set verdict [expr {abs($difference) > $::env(TOLERANCE) ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} { set failed 1 }
    puts [format "%s %s %-14s %-8s slack %7.2f netlist, %7.2f view, %+6.1f ps" \
      $verdict $view $name $check $reference $slack $difference]
  }
}
puts "VIEW COMPARISON [expr {$failed ? "FAILED" : "PASSED"}]: $view"
exit $failed
