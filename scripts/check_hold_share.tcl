source [file join [file dirname [info script]] .. flow scripts common.tcl]

# Hold buffers are the cells that repair_timing -hold put in. It names
# them holdN inside the module where it works (u_eb/hold12), so the last
# part of the name is matched. Each is charged to one term by the worst
# hold path through it, or by its connections where no path is timed
# through it.
set ::clock_tree_built 1
open_stage $::env(CHECK_STAGE)
# Only where each hold path starts and ends matters here, so placement
# estimates serve at every stage.
estimate_parasitics -placement

set limit [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : 8.0}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TERMS
# At the top, a path to or from a lane partition's pin is on the lane
# boundary and every port is a port. In the lane, the rx inputs are its
# ports with a 0 ns minimum input delay, and its other ports are its side
# of the lane boundary.
proc port_term {name} {
  if {$::level eq "lta_lane" && ![string match rx_* $name]} {
    return boundary
  }
  return port
}

proc is_sram {cell_name} {
  return [string match fake* $cell_name]
}

# The term of a path from its start and end pins (STA objects).
proc path_term {start end} {
  set end_name [get_full_name $end]
  if {[$end is_top_level_port]} {
    if {[string match scan_out* $end_name]} { return scan }
    return [port_term $end_name]
  }
  set end_cell [get_name [[$end instance] cell]]
  set end_inst [get_name [$end instance]]
  if {[is_sram $end_cell]} { return sram }
  if {[get_name [$end port]] eq "SI" || [string match scan_lockup_* $end_inst]} { return scan }
  if {$end_cell eq "lta_lane"} { return boundary }
  if {[$start is_top_level_port]} {
    return [port_term [get_full_name $start]]
  }
  if {[get_name [[$start instance] cell]] eq "lta_lane"} { return boundary }
  return other
}

# CONNECTIVITY
# The loads and the driver beyond any buffers, hold cells and inverters
# next to a hold cell, as odb terminals.
proc passes {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc loads_beyond {inst} {
  set found {}
  set pending [list $inst]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    set net [[$current getFirstOutput] getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[passes $load]} {
        lappend pending $load
      } else {
        lappend found [list pin [$load getName] [[$iterm getMTerm] getName] [[$load getMaster] getName]]
      }
    }
  }
  return $found
}

proc driver_beyond {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} { return {} }
    set net [$input getNet]
    foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {![passes $inst]} {
      return [list pin [$inst getName] [[$driver getMTerm] getName] [[$inst getMaster] getName]]
    }
  }
  return {}
}

proc connection_term {inst} {
  set terms {}
  foreach load [loads_beyond $inst] {
    lassign $load kind name pin master
    if {$kind eq "port"} {
      lappend terms [expr {[string match scan_out* $name] ? "scan" : [port_term $name]}]
    } elseif {[is_sram $master]} {
      lappend terms sram
    } elseif {$pin eq "SI" || [string match scan_lockup_* $name]} {
      lappend terms scan
    } elseif {$master eq "lta_lane"} {
      lappend terms boundary
    }
  }
  lassign [driver_beyond $inst] kind name pin master
  if {$kind eq "port"} {
    lappend terms [port_term $name]
  } elseif {$kind eq "pin" && $master eq "lta_lane"} {
    lappend terms boundary
  }
  foreach term {sram scan boundary port} {
    if {$term in $terms} { return $term }
  }
  return other
}

# HOLD CELLS
set cell_area 0.0
set terms [dict create sram {0 0.0} port {0 0.0} boundary {0 0.0} scan {0 0.0} other {0 0.0}]
set by_connection 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {(^|/)hold\d+$} [$inst getName]]} continue

  set output [$inst getFirstOutput]
  set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
  set path_ends [find_timing_paths -through $pin -path_delay min -sort_by_slack -group_path_count 1]
  if {[llength $path_ends]} {
    set path [[lindex $path_ends 0] path]
    set term [path_term [[$path start_path] pin] [$path pin]]
  } else {
    set term [connection_term $inst]
    incr by_connection
  }
  lassign [dict get $terms $term] count term_area
  dict set terms $term [list [incr count] [expr {$term_area + $area}]]
}

# REPORT
set hold_count 0
set hold_area 0.0
puts [format "%-10s %7s %10s %8s" term cells area_um2 share]
dict for {term figures} $terms {
  lassign $figures count area
  incr hold_count $count
  set hold_area [expr {$hold_area + $area}]
  puts [format "%-10s %7d %10.1f %7.2f%%" $term $count $area [expr {100.0 * $area / $cell_area}]]
}
puts "Hold cells charged by connection, with no hold path timed through them: $by_connection"

set share [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$share < $limit ? "PASS" : "FAIL"}]
puts [format "%s hold cells %s %s: %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells (limit %s%%)" \
  $verdict $level $::env(CHECK_STAGE) $hold_count $hold_area $share $cell_area $limit]
if {$verdict eq "FAIL"} {
  puts "HOLD SHARE CHECK FAILED"
  exit 1
}
puts "HOLD SHARE CHECK PASSED"
