source [file join [file dirname [info script]] common.tcl]

# Skew and insertion delay of each clock at every flip-flop, against the
# limits in CLOCK_LIMITS (clock, skew in ps, insertion in ps), as the
# specification defines them (section Clocks): the latency of a flip-flop
# is the mean of its early and late arrival at each corner. Clock gates,
# SRAMs and the scan lockup latches are no sinks.
set ::clock_tree_built 1
open_stage $::env(CHECK_STAGE)
if {$::env(CHECK_STAGE) eq "6_1_cts"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  extract_wires check_clock
}

set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
set failures 0
foreach {clock max_skew max_insertion} $::env(CLOCK_LIMITS) {
  if {![dict exists $arrivals $clock]} {
    puts "FAIL $clock reaches no register"
    incr failures
    continue
  }
  set times {}
  dict for {pin corners} [dict get $arrivals $clock] {
    if {[regexp {^(DLL|DHL)} [get_name [[$pin instance] cell]]]} continue
    dict for {corner time} $corners { dict lappend times $corner [sta::time_sta_ui $time] }
  }
  dict for {corner values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set skew [expr {$high - $low}]
    set verdict [expr {$skew <= $max_skew && $high <= $max_insertion ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "%s %s %s: %d registers, skew %.1f ps (limit %s), insertion %.1f ps (limit %s)" \
      $verdict $clock $corner [llength $values] $skew $max_skew $high $max_insertion]
  }
}
if {$failures} {
  puts "CLOCK TREE CHECK FAILED"
  exit 1
}
