# Unconstrained endpoints, inputs or outputs without a delay, and
# unclocked registers stop the flow.
proc check_constrained {} {
  if {![check_setup -verbose]} {
    error "check_setup: some timing is unconstrained"
  }
}

# Every macro fixed, inside the core, in R0 or MY, and clear of the
# other macros.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set faults {}
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "[$macro getName] is [$macro getPlacementStatus]"
    }
    if {[$macro getOrient] ni {R0 MY}} {
      lappend faults "[$macro getName] is in [$macro getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$macro getName] leaves the core"
    }
    foreach other $macros {
      if {$other eq $macro || [$other getName] < [$macro getName]} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "[$macro getName] overlaps [$other getName]"
      }
    }
  }
  if {$faults ne {}} {
    error "illegal macros: [join $faults {; }]"
  }
  puts "Macros legal: [llength $macros]"
}

# The worst paths with their logic depth and the module of their endpoint.
proc report_worst_paths {count} {
  puts [format "%-9s %-9s %-6s %-28s %-60s %s" slack clock depth module startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
    # Logic depth counts the cells after the startpoint.
    set start_pin [[[$path_end path] start_path] pin]
    set depth 0
    set counting 0
    foreach pin [lreverse [[$path_end path] pins]] {
      if {$pin eq $start_pin} {
        set counting 1
      } elseif {$counting && [$pin is_driver] && ![$pin is_top_level_port]} {
        incr depth
      }
    }
    set start [get_full_name $start_pin]
    set end [get_full_name [$path_end pin]]
    set module [join [lrange [split $end /] 0 end-2] /]
    set clock [$path_end target_clk]
    set group [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
    puts [format "%-9.1f %-9s %-6d %-28s %-60s %s" \
      [sta::time_sta_ui [$path_end slack]] $group $depth $module $start $end]
  }
}

# Standard cells by Vt and kind, with their area.
proc report_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create total 0 LVT 0 RVT 0 SLVT 0 flops 0 hold 0 physical 0]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      dict incr counts physical
      continue
    }
    dict incr counts total
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} { dict incr counts ${vt}VT }
    if {[regexp {^(SDF|DFF|DLL|DHL)} $name]} { dict incr counts flops }
    if {[string match HB* $name]} { dict incr counts hold }
  }
  set total [dict get $counts total]
  puts [format "Cells %d (area %.1f um2): flops and latches %d, hold %d, LVT %d, RVT %d, SLVT %d (%.1f%%), taps %d" \
    $total $area [dict get $counts flops] [dict get $counts hold] \
    [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] \
    [expr {100.0 * [dict get $counts SLVT] / max($total, 1)}] [dict get $counts physical]]
}

# Clock arrival at every register, by clock and corner: the latest
# arrival is the insertion delay and the spread is the skew.
proc report_clock_trees {} {
  puts [format "%-10s %-6s %9s %9s %9s %9s" clock corner registers min_ps max_ps skew_ps]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners { dict lappend times $corner [sta::time_sta_ui $time] }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts [format "%-10s %-6s %9d %9.1f %9.1f %9.1f" $clock $corner [llength $values] $low $high [expr {$high - $low}]]
    }
  }
}

# Hold buffers and delay cells from repair, against the standard-cell area.
proc report_hold_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set hold_area 0.0
  set cell_area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    # Repair names each buffer holdN inside the module where it works
    # (u_fmt/hold12), as the hold share check counts them.
    if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr count
    }
  }
  puts [format "Hold cells %d, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
    $count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
}

proc report_stage_timing {} {
  puts "TIMING BEGIN"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay max -fields {fanout slew cap} -digits 1
  report_worst_paths 12
  report_cells
  puts "TIMING END"
}
