proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc centre {object} {
  set box [$object getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The lane's own latency behind a clock pin, {min max} in ps, from the
# clock tree paths of its view at a corner. A view from the placed lane
# has ideal clocks and gives nothing.
proc lane_tree_latency {corner {pin core_clk}} {
  set lib [regsub {_SS\.lib$} [lindex $::env(BLOCK_LIBS) 0] _${corner}.lib]
  set text [read [set file [open $lib]]]
  close $file
  if {![regexp [format {pin\("%s"\)(.*?)\n    \}} $pin] $text -> pin_text]} {
    error "$lib has no $pin pin"
  }
  set found {}
  foreach side {min max} {
    if {![regexp "${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[-0-9.\]+)\"\\)" $pin_text -> value]} {
      error "$lib gives no ${side}_clock_tree_path at $pin"
    }
    lappend found $value
  }
  if {[lindex $found 0] == 0} { return {} }
  return $found
}

# Arrival is the mean of early and late latency, in ps, at each corner.
proc pin_arrival {name {clock core_clk}} {
  sta::worst_slack_cmd max
  set pin [get_pins $name]
  set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock]
  return [dict map {corner time} $times {sta::time_sta_ui $time}]
}

