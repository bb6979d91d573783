# LIBRARIES
# One level and one corner per session. The top links its lanes to their
# timing views, as its sign-off does.
set level $::env(LEVEL)
set corner $::env(CORNER)
set slack_limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 0.0}]
suppress_msg 1212
set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $liberty_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach sram {fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $liberty_dir/$sram.lib
}
if {$level eq "lta_top"} {
  read_liberty $::env(LANE_VIEWS)/lta_lane_${corner}.lib
}

# NETLIST
read_verilog $::env(NETLIST)
link_design $level

set missing {}
foreach inst [get_cells *] {
  if {[[$inst cell] liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} [get_name [$inst cell]]]} {
    lappend missing [get_full_name $inst]
  }
}
if {[llength $missing]} {
  error "[llength $missing] cells without a timing view ([lindex $missing 0])"
}

# PARASITICS AND CONSTRAINTS
# As in the flat timing run: the divider stays "/" for the escaped flat
# names, and the SPEF is read again after the constraints set port loads.
proc read_parasitics {} {
  sta::redirect_string_begin
  set failed [catch {read_spef $::env(SPEF)} message]
  set text [sta::redirect_string_end]
  if {$failed} { error $message }
  set lost [lsearch -all -inline -regexp [split $text \n] {not found}]
  if {[llength $lost]} {
    puts "FAIL parasitics: [llength $lost] names of $::env(SPEF) not found ([string trim [lindex $lost 0]])"
    incr ::failures
  }
}

set failures 0
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics

# CONNECTIVITY
set registers {}
foreach inst [all_registers -cells] {
  dict set registers $inst 1
}

proc is_register {inst} {
  return [dict exists $::registers $inst]
}

proc passes {inst} {
  set cell [[$inst cell] liberty_cell]
  return [expr {[$cell is_buffer] || [$cell is_inverter]}]
}

proc output_pins {inst} {
  set found {}
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_direction $pin] eq "output"} { lappend found $pin }
  }
  $pins finish
  return $found
}

proc input_pin {inst name} {
  return [get_pins -quiet "[get_full_name $inst]/$name"]
}

proc loads {pin} {
  set net [$pin net]
  if {$net eq "NULL"} { return {} }
  set found {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set load [$pins next]
    if {[$load is_top_level_port]} {
      if {[sta::pin_direction $load] eq "output"} { lappend found $load }
    } elseif {[sta::pin_direction $load] eq "input"} {
      lappend found $load
    }
  }
  $pins finish
  return $found
}

# The pin that drives this one, back through buffers and inverters.
proc source_of {pin} {
  while 1 {
    set net [$pin net]
    if {$net eq "NULL"} { return "" }
    set driver ""
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set candidate [$pins next]
      if {[$candidate is_top_level_port] ? [sta::pin_direction $candidate] eq "input" : [sta::pin_direction $candidate] eq "output"} {
        set driver $candidate
      }
    }
    $pins finish
    if {$driver eq "" || [$driver is_top_level_port] || ![passes [$driver instance]]} { return $driver }
    set pin [input_pin [$driver instance] A]
  }
}

proc check_roles {pin} {
  set roles {}
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set role [[$edges next] role]
      if {$role in {setup hold recovery removal}} { lappend roles $role }
    }
    $edges finish
  }
  return $roles
}

# A chain's scan-out gate: its one output drives scan_out ports alone,
# through buffers and inverters at most, and
# its other inputs come from test_mode, which holds it low in functional
# mode (flow/scripts/scan.tcl). The last flop of a chain drives one.
proc is_scan_out_gate {pin} {
  set inst [$pin instance]
  set outputs [output_pins $inst]
  if {[llength $outputs] != 1} { return 0 }
  set ports [lindex [tree [lindex $outputs 0]] 1]
  if {![llength $ports]} { return 0 }
  foreach load $ports {
    if {![$load is_top_level_port] || ![string match {scan_out*} [get_full_name $load]]} { return 0 }
  }
  set others 0
  set inputs [$inst pin_iterator]
  while {[$inputs has_next]} {
    set input [$inputs next]
    if {[sta::pin_direction $input] ne "input" || $input eq $pin} continue
    incr others
    if {[source_of $input] ne $::test_mode} {
      $inputs finish
      return 0
    }
  }
  $inputs finish
  return [expr {$others > 0}]
}

# Kind of a pin where a walk ends, or "" where it goes on through the cell.
# A scan flop's SI and SE pins are scan links, which a scan flop ignores
# in functional mode (make prove-scan-select), and so is a chain's
# scan-out gate.
proc end_kind {pin} {
  if {[$pin is_top_level_port]} { return port }
  set inst [$pin instance]
  set roles [check_roles $pin]
  if {[is_register $inst]} {
    if {[get_name [$pin port]] in {SI SE}} { return scan }
    if {"recovery" in $roles} { return async }
    if {"setup" in $roles} { return data }
    return other
  }
  if {![string match *_ASAP7_75t_* [get_name [$inst cell]]]} { return macro }
  if {[is_scan_out_gate $pin]} { return scan }
  if {"setup" in $roles} { return gate }
  return ""
}

# Every end reached from the pins through combinational cells, as a dict of
# pin and kind. The drivers on the way are kept for the annotation check.
proc walk {pins} {
  set ends {}
  set seen {}
  set waiting $pins
  while {[llength $waiting]} {
    set waiting [lassign $waiting pin]
    if {[dict exists $seen $pin]} continue
    dict set seen $pin 1
    lappend ::walked_drivers $pin
    foreach load [loads $pin] {
      set kind [end_kind $load]
      if {$kind ne ""} {
        dict set ends $load $kind
      } else {
        lappend waiting {*}[output_pins [$load instance]]
      }
    }
  }
  return $ends
}

# The cells reached through buffers and inverters alone, and the other pins.
proc tree {pin} {
  set buffers 0
  set leaves {}
  set waiting [list $pin]
  while {[llength $waiting]} {
    set waiting [lassign $waiting pin]
    foreach load [loads $pin] {
      if {![$load is_top_level_port] && ![is_register [$load instance]] && [passes [$load instance]]} {
        incr buffers
        lappend waiting {*}[output_pins [$load instance]]
      } else {
        lappend leaves $load
      }
    }
  }
  return [list $buffers $leaves]
}

proc ends_of {ends kinds} {
  return [dict keys [dict filter $ends script {pin kind} { expr {$kind in $kinds} }]]
}

proc names {pins} {
  set shown [lmap pin [lrange $pins 0 2] { get_full_name $pin }]
  if {[llength $pins] > 3} { lappend shown "and [expr {[llength $pins] - 3}] more" }
  return [join $shown {, }]
}

# The first flop of a two-flop synchronizer (lta_sync), which takes a
# status into another domain.
proc is_status_synchronizer {pin} {
  return [regexp {_sync/stage1(\[\d+\])?\$} [get_full_name [$pin instance]]]
}

proc clock_names {pin} {
  if {$pin eq ""} { return {} }
  return [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
}

# SYNCHRONIZERS
# Each lta_reset_sync holds two asynchronous stages (stage1, stage2) and
# two plain retiming flops (retime1, retime2). They are found by these
# names and then checked by structure. Every asynchronous flop of the
# level must be a stage of one of them.
set synchronizers {}
foreach inst [dict keys $registers] {
  if {[regexp {^(.*)/(stage1|stage2|retime1|retime2)\$} [get_full_name $inst] -> prefix role]} {
    dict set synchronizers $prefix $role $inst
  }
}
set synchronizers [dict filter $synchronizers script {prefix roles} {
  expr {[dict exists $roles retime1] || [dict exists $roles retime2]}
}]

foreach inst [dict keys $registers] {
  set async 0
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_direction $pin] eq "input" && [end_kind $pin] eq "async"} { set async 1 }
  }
  $pins finish
  if {!$async} continue
  set name [get_full_name $inst]
  if {![regexp {^(.*)/(stage1|stage2)\$} $name -> prefix] || ![dict exists $synchronizers $prefix]} {
    puts "FAIL asynchronous flop outside a reset synchronizer: $name"
    incr failures
  }
}

if {![dict size $synchronizers]} {
  puts "FAIL no reset synchronizer found in $level"
  incr failures
}

set test_mode [sta::get_port_pin [get_ports test_mode]]
set walked_drivers {}
set fanout {}

foreach prefix [lsort [dict keys $synchronizers]] {
  set roles [dict get $synchronizers $prefix]
  set faults {}

  # Structure
  foreach role {stage1 stage2 retime1 retime2} {
    if {![dict exists $roles $role]} { lappend faults "no $role" }
  }
  if {[llength $faults]} {
    puts "FAIL $prefix: [join $faults {; }]"
    incr failures
    continue
  }
  set output {}
  foreach role {stage1 stage2 retime1 retime2} {
    set inst [dict get $roles $role]
    set output_pin [output_pins $inst]
    if {[llength $output_pin] != 1} {
      lappend faults "$role has [llength $output_pin] outputs"
      set output_pin ""
    }
    dict set output $role $output_pin
    set async_pins 0
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[sta::pin_direction $pin] eq "input" && [end_kind $pin] eq "async"} { incr async_pins }
    }
    $pins finish
    if {[string match stage* $role] && !$async_pins} { lappend faults "$role has no asynchronous reset" }
    if {[string match retime* $role] && $async_pins} { lappend faults "$role is not a plain flop" }
  }
  foreach {role previous} {stage2 stage1 retime1 stage2 retime2 retime1} {
    set source [source_of [input_pin [dict get $roles $role] D]]
    if {$source ne [dict get $output $previous]} {
      lappend faults "$role does not take $previous"
    }
  }
  set clocks [lsort -unique [concat {*}[lmap role {stage1 stage2 retime1 retime2} {
    list [clock_names [input_pin [dict get $roles $role] CLK]]
  }]]]
  if {[llength $clocks] != 1} {
    lappend faults "its flops are on [llength $clocks] clocks ([join $clocks {, }])"
  }
  if {[llength $faults]} {
    puts "FAIL $prefix: [join $faults {; }]"
    incr failures
    continue
  }

  # Output gate and reset tree
  # retime2 drives one gate, which holds the reset inactive with
  # test_mode, and that gate drives the domain's tree of buffers and
  # inverters.
  set leaves [lindex [tree [dict get $output retime2]] 1]
  set gates [lmap pin $leaves { expr {[end_kind $pin] eq "scan" ? [continue] : $pin} }]
  set buffers 0
  if {[llength $gates] != 1} {
    lappend faults "retime2 drives [llength $gates] cells besides scan links, where one output gate is expected ([names $gates])"
  } else {
    set gate [[lindex $gates 0] instance]
    set inputs {}
    set pins [$gate pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[sta::pin_direction $pin] eq "input" && $pin ne [lindex $gates 0]} { lappend inputs [source_of $pin] }
    }
    $pins finish
    if {$inputs ne [list $test_mode]} {
      lappend faults "the output gate [get_full_name $gate] does not combine retime2 with test_mode alone"
    }
    lassign [tree [lindex [output_pins $gate] 0]] buffers
  }

  # Fan-out of each stage
  set reached {}
  foreach role {stage1 stage2 retime1 retime2} {
    dict set reached $role [walk [list [dict get $output $role]]]
  }
  set clock [lindex $clocks 0]
  set domain [dict get $reached retime2]
  set domain_data {}
  set domain_gates {}
  set crossing {}
  set odd {}
  dict for {pin kind} $domain {
    if {$kind eq "scan"} continue
    if {$kind ni {data gate}} {
      lappend odd $pin
    } elseif {[clock_names [input_pin [$pin instance] CLK]] eq [list $clock]} {
      if {$kind eq "data"} { lappend domain_data $pin } else { lappend domain_gates $pin }
    } elseif {$kind eq "data" && [is_status_synchronizer $pin]} {
      lappend crossing $pin
    } else {
      lappend odd $pin
    }
  }
  if {[llength $odd]} {
    lappend faults "retime2 reaches [llength $odd] pins that are no data or gate enable of its clock or a status synchronizer ([names $odd])"
  }

  set expected [list [input_pin [dict get $roles retime2] D]]
  set extra [lsearch -all -inline -not -exact [ends_of [dict get $reached retime1] {data async other gate port macro}] $expected]
  if {[llength $extra]} {
    lappend faults "retime1 reaches [llength $extra] pins besides retime2 ([names $extra])"
  }
  set expected [list [input_pin [dict get $roles stage2] D]]
  set extra [lsearch -all -inline -not -exact [ends_of [dict get $reached stage1] {data async other gate port macro}] $expected]
  if {[llength $extra]} {
    lappend faults "stage1 reaches [llength $extra] pins besides stage2 ([names $extra])"
  }

  # The asynchronous stage may hold a crossing's flops in reset together
  # with retime2 and may feed a status synchronizer, a clock gate's
  # enable or a port (Isaac-LTA specification, section Resets). Anything
  # else it reaches would take the reset at another edge than its domain.
  set held 0
  set status 0
  set status_gates 0
  set status_ports 0
  set stray {}
  set retime1_data [input_pin [dict get $roles retime1] D]
  dict for {pin kind} [dict get $reached stage2] {
    if {$pin eq $retime1_data || $kind eq "scan"} continue
    if {$kind eq "data" && $pin in $domain_data} {
      incr held
    } elseif {$kind eq "data" && [is_status_synchronizer $pin]} {
      incr status
    } elseif {$kind eq "gate"} {
      incr status_gates
    } elseif {$kind eq "port"} {
      incr status_ports
    } else {
      lappend stray $pin
    }
  }
  if {[llength $stray]} {
    lappend faults "the asynchronous stage reaches [llength $stray] pins outside the status logic ([names $stray])"
  }
  if {![llength $domain_data]} {
    lappend faults "retime2 resets no flop"
  }

  set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} { incr failures }
  puts [format "%s %s: %d flops, %d clock gates from retime2 (%s, tree of %d buffers and inverters); %d status flops in other domains; asynchronous stage to %d held flops, %d status synchronizer flops, %d clock gates, %d ports%s" \
    $verdict $prefix [llength $domain_data] [llength $domain_gates] $clock $buffers [llength $crossing] \
    $held $status $status_gates $status_ports [expr {[llength $faults] ? "; [join $faults {; }]" : ""}]]
  dict set fanout $prefix [list [input_pin [dict get $roles retime2] CLK] [concat $domain_data $domain_gates]]
}

# ANNOTATION
# Every driver on the walked nets must carry parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set walked {}
foreach pin $walked_drivers {
  dict set walked [get_full_name $pin] 1
}
set unannotated {}
set counts 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line]} { incr counts }
  if {[regexp {^ (\S+)} $line -> name] && [dict exists $walked $name]} { lappend unannotated $name }
}
if {$counts != 2} {
  puts "FAIL parasitics: the annotation report gave no counts"
  incr failures
} elseif {[llength $unannotated]} {
  puts "FAIL parasitics: [llength $unannotated] drivers of the reset fan-out without full parasitics ([lindex $unannotated 0])"
  incr failures
}

# SLACK
# From each retime2 to the flops and clock gates it resets, one path per
# end. An end without a timed path from retime2 fails.
foreach prefix [lsort [dict keys $fanout]] {
  lassign [dict get $fanout $prefix] clock_pin ends
  set faults {}
  set figures {}
  foreach {check side} {setup max hold min} {
    set path_ends [find_timing_paths -path_delay $side -from $clock_pin -to $ends \
      -group_path_count [expr {[llength $ends] + 10}] -endpoint_path_count 1 -sort_by_slack]
    set timed {}
    foreach path_end $path_ends {
      dict set timed [$path_end pin] 1
    }
    set untimed [lmap pin $ends { expr {[dict exists $timed $pin] ? [continue] : $pin} }]
    if {[llength $untimed]} {
      lappend faults "[llength $untimed] ends without a $check path ([names $untimed])"
    }
    if {![llength $path_ends]} {
      lappend figures "$check none"
      continue
    }
    set worst [lindex $path_ends 0]
    set slack [sta::time_sta_ui [$worst slack]]
    if {$slack < $slack_limit} {
      lappend faults [format "%s slack %.1f ps below %s" $check $slack $slack_limit]
    }
    lappend figures [format "%s %+.1f ps at %s" $check $slack [get_full_name [$worst pin]]]
  }
  set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} { incr failures }
  puts [format "%s slack %s %s: %s over %d ends%s" $verdict $prefix $corner [join $figures {, }] [llength $ends] \
    [expr {[llength $faults] ? "; [join $faults {; }]" : ""}]]
}

if {$failures} {
  puts "RESET TREE FAILED: $level $corner"
  exit 1
}
puts "RESET TREE PASSED: $level $corner"
