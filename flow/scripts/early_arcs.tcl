# EARLY CLOCK-TO-OUTPUT ARCS
# write_timing_model writes one clock-to-output arc per output, related
# pin and edge, with the latest delay, and a reader's hold checks then use
# that delay as well. add_early_arcs adds after each such arc of a view an
# early timing group with the earliest delay and slew, measured at every
# load of the arc's table in the session that wrote the view: the same
# design, constraints, parasitics and corner. OpenSTA (sta and OpenROAD)
# keeps a second timing group of the same related pin and timing type only
# if something tells the two apart; sdf_cond does that without making the
# arc conditional. Min analysis then takes the earlier of the two arcs and
# max analysis the later (runs/early_arcs.rst).
#
# The latest delay and slew are measured the same way and must match the
# view's own tables within late_tolerance, or the view is left as written
# and the proc fails. Usage, right after write_timing_model:
#   source flow/scripts/early_arcs.tcl (in the flow: handoff_views.tcl)
#   add_early_arcs $view

namespace eval early_arcs {
  # In the view's time unit (ps); the view prints five decimals.
  variable late_tolerance 0.5
}

# Seconds per unit of a Liberty time_unit ("1ps") or capacitive_load_unit
# (1,fF).
proc early_arcs::unit_scale {value unit kind} {
  set scales [dict create f 1e-15 p 1e-12 n 1e-9 u 1e-6 m 1e-3 "" 1]
  set unit [string tolower $unit]
  if {![regexp "^(\[fpnum\]?)$kind\$" $unit -> prefix]} {
    error "unknown unit $value$unit"
  }
  return [expr {$value * [dict get $scales $prefix]}]
}

# Latest or earliest (min_max) delay and slew from the edge (rise, fall)
# of the clocks at port related to the transition out_rf (rise, fall) at
# output port_name, at the port's present load, in seconds; empty if no
# path of those clocks reaches the output. Like write_timing_model, this
# takes every path of a clock, whichever of the clock's source ports it
# starts from (in shift mode scan_clk enters at scan_clk and core_clk),
# and counts each from the clock's arrival at its own source: the edge
# with its source latency, which write_timing_model leaves out of the
# arc. Arrivals at a vertex count from the clock's edge in its first
# cycle, whichever clock captures them later.
proc early_arcs::measure {port_name related edge out_rf min_max} {
  set clocks {}
  foreach clock [all_clocks] {
    if {$related in [lmap source [get_property $clock sources] { get_full_name $source }]} {
      lappend clocks [get_name $clock]
    }
  }
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  # Brings the arrivals up to date after a new load.
  sta::worst_slack_cmd $min_max
  set best {}
  foreach path [paths [sta::get_port_pin [get_ports $port_name]] $out_rf $min_max] {
    lassign $path clock path_mark is_clock source arrival
    if {$is_clock || $clock ni $clocks || $path_mark ne $mark} continue
    set edge_time {}
    foreach clock_path [paths $source $edge $min_max] {
      lassign $clock_path source_clock source_mark source_is_clock - time
      if {$source_is_clock && $source_clock eq $clock && $source_mark eq $mark} {
        set edge_time $time
      }
    }
    # A path from an input port: no clock arrives there.
    if {$edge_time eq ""} continue
    set delay [expr {$arrival - $edge_time}]
    if {$best eq "" || ($min_max eq "min" ? $delay < $best : $delay > $best)} {
      set best $delay
    }
  }
  if {$best eq ""} {
    return {}
  }
  set slew [get_property [sta::get_port_pin [get_ports $port_name]] slew_${min_max}_$out_rf]
  return [list $best [sta::time_ui_sta $slew]]
}

# The paths at a pin for rf and min_max, each {clock edge_mark is_clock
# source_pin arrival}. A tag reads "index scene rfmin_max clock edge
# [(clock prop)] ...".
proc early_arcs::paths {pin rf min_max} {
  set found {}
  set iterator [[lindex [$pin vertices] 0] path_iterator $rf $min_max]
  while {[$iterator has_next]} {
    set path [$iterator next]
    if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) (\(clock (prop|ideal)\))?} [$path tag] -> clock mark is_clock]} {
      lappend found [list $clock $mark [expr {$is_clock ne ""}] [lindex [$path pins] end] [$path arrival]]
    }
  }
  $iterator finish
  return $found
}

# One table of a timing group: {name template index values}.
proc early_arcs::tables {lines} {
  set tables {}
  set text [join $lines \n]
  foreach name {cell_rise rise_transition cell_fall fall_transition} {
    if {[regexp "$name\\((\[^)\]*)\\)\\s*\\{(\[^\}\]*)\\}" $text -> template body]} {
      set index {}
      regexp {index_1\("([^"]*)"\)} $body -> index
      regexp {values\("([^"]*)"\)} $body -> values
      dict set tables $name [list $template [split [string map {" " ""} $index] ,] \
        [split [string map {" " ""} $values] ,]]
    }
  }
  return $tables
}

# The early group of one late group, the worst difference between the
# late tables and the late figures measured here, in view units, and the
# delays at the port's present load.
proc early_arcs::early_group {port related timing_type tables time_scale cap_scale indent} {
  set edge [expr {$timing_type eq "rising_edge" ? "rise" : "fall"}]
  set port_object [get_ports $port]
  set kept_load [sta::port_ext_pin_cap $port_object max]
  set worst_late 0.0
  set early_tables {}
  set summary {}
  foreach out_rf {rise fall} {
    set late [measure $port $related $edge $out_rf max]
    set early [measure $port $related $edge $out_rf min]
    if {$late ne "" && $early ne ""} {
      lappend summary [format "%s %.2f early, %.2f late" $out_rf \
        [expr {[lindex $early 0] / $time_scale}] [expr {[lindex $late 0] / $time_scale}]]
    }
  }
  foreach out_rf {rise fall} {
    if {![dict exists $tables cell_$out_rf]} continue
    lassign [dict get $tables cell_$out_rf] template index late_delays
    lassign [dict get $tables ${out_rf}_transition] - - late_slews
    # A scalar table has no load axis: measure at the present load.
    set loads [expr {[llength $index] ? $index : [list {}]}]
    set delays {}
    set slews {}
    foreach load $loads late_delay $late_delays late_slew $late_slews {
      if {$load ne ""} {
        set_load [sta::capacitance_sta_ui [expr {$load * $cap_scale}]] $port_object
      }
      set late [measure $port $related $edge $out_rf max]
      set early [measure $port $related $edge $out_rf min]
      if {$late eq "" || $early eq ""} {
        set_load [sta::capacitance_sta_ui $kept_load] $port_object
        return [list {} [expr {$late eq "" ? "none" : 0.0}] {}]
      }
      foreach figure [list [expr {[lindex $late 0] / $time_scale - $late_delay}] \
                           [expr {[lindex $late 1] / $time_scale - $late_slew}]] {
        set worst_late [expr {max($worst_late, abs($figure))}]
      }
      lappend delays [format %.5f [expr {[lindex $early 0] / $time_scale}]]
      lappend slews [format %.5f [expr {[lindex $early 1] / $time_scale}]]
    }
    dict set early_tables cell_$out_rf [list $template $index $delays]
    dict set early_tables ${out_rf}_transition [list $template $index $slews]
  }
  set_load [sta::capacitance_sta_ui $kept_load] $port_object

  set group [list "${indent}timing() \{" \
    "$indent  related_pin : \"$related\";" \
    "$indent  timing_type : $timing_type;" \
    "$indent  sdf_cond : \"early\";"]
  foreach name {cell_rise rise_transition cell_fall fall_transition} {
    if {![dict exists $early_tables $name]} continue
    lassign [dict get $early_tables $name] template index values
    lappend group "$indent  $name\($template\) \{"
    if {[llength $index]} {
      lappend group "$indent    index_1(\"[join $index {, }]\");"
    }
    lappend group "$indent    values(\"[join $values ,]\");" "$indent  \}"
  }
  lappend group "$indent\}"
  return [list $group $worst_late [join $summary {, }]]
}

proc add_early_arcs {view} {
  set file [open $view]
  set lines [split [read $file] \n]
  close $file
  set text [join $lines \n]
  if {[regexp {sdf_cond\s*:\s*"early"} $text]} {
    error "$view already has early arcs"
  }
  if {![regexp {time_unit\s*:\s*"?([0-9.]+)([a-zA-Z]+)"?} $text -> value unit]} {
    error "$view has no time_unit"
  }
  set time_scale [early_arcs::unit_scale $value $unit s]
  if {![regexp {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*([a-zA-Z]+)\s*\)} $text -> value unit]} {
    error "$view has no capacitive_load_unit"
  }
  set cap_scale [early_arcs::unit_scale $value $unit f]

  set out {}
  set pin ""
  set added 0
  set faults {}
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    lappend out $line
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    }
    if {![regexp {^(\s*)timing\(\)\s*\{} $line -> indent]} continue

    # The whole group, to its closing brace.
    set group [list $line]
    set depth 1
    while {$depth > 0 && [incr i] < [llength $lines]} {
      set line [lindex $lines $i]
      lappend group $line
      lappend out $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    }
    set group_text [join $group \n]
    if {![regexp {timing_type\s*:\s*(rising_edge|falling_edge)\s*;} $group_text -> timing_type]
        || ![regexp {related_pin\s*:\s*"([^"]+)"} $group_text -> related]} {
      continue
    }
    lassign [early_arcs::early_group $pin $related $timing_type [early_arcs::tables $group] \
      $time_scale $cap_scale $indent] early worst_late summary
    if {$worst_late eq "none"} {
      lappend faults "$pin from $related: no latest path of its clock measured here"
      continue
    }
    if {![llength $early]} {
      puts "EARLY ARC NONE $pin from $related ($timing_type): no earliest path of its clock, left late only"
      continue
    }
    if {$worst_late > $early_arcs::late_tolerance} {
      lappend faults [format "%s from %s: the late figures measured here differ from the view's by %.2f" \
        $pin $related $worst_late]
    }
    puts [format "EARLY ARC %s from %s (%s): %s; late tables within %.2f" \
      $pin $related $timing_type $summary $worst_late]
    lappend out {*}$early
    incr added
  }
  if {[llength $faults]} {
    foreach fault $faults {
      puts "EARLY ARCS FAULT $fault"
    }
    error "early arcs not added to $view: the late figures of [llength $faults] arcs differ from the view's"
  }
  set file [open $view w]
  puts -nonewline $file [join $out \n]
  close $file
  puts "EARLY ARCS ADDED $added to $view"
  return $added
}
