source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
set view $::env(VIEW)
set library ${level}_${mode}_$corner

# CONSTRAINTS
# Block views leave out port drivers and derates, since the reader adds
# its own and write_timing_model would count a driver into every arc.
# The top's common constraints have no switch for this, so both commands
# are ignored while they are read.
set ::timing_view 1
set ignored_commands [expr {$level eq "lta_top" ? {set_driving_cell set_timing_derate} : {}}]
foreach command $ignored_commands {
  rename ::$command ::kept_$command
  proc ::$command {args} {}
}
open_stage 6_final
foreach command $ignored_commands {
  rename ::$command {}
  rename ::kept_$command ::$command
}

# CLOCKS
# Propagated here rather than while the constraints are read, so that the
# port budgets take no reference register. write_timing_model sets them
# aside in any case.
set_propagated_clock [all_clocks]

# SHIFT MODE CLOCK GATES
# With SE held at 1, the timer disables the default CLK to GCLK arc of the
# kit's clock gates in favour of the conditional arc that SE enables, and
# that arc carries the falling edge only. The registers behind a gate then
# lose their rising clock. test_mode is freed to keep the gates' arcs,
# and the rx_clk mux still passes scan_clk alone since rx_clk is held at 0.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

# Constraints as the timer holds them
set faults {}
set written_sdc [file rootname $view].sdc
write_sdc $written_sdc
set sdc_file [open $written_sdc]
set sdc_text [read $sdc_file]
close $sdc_file
file delete $written_sdc
foreach command {set_driving_cell set_timing_derate} {
  if {[regexp -line "^$command " $sdc_text]} {
    lappend faults "the constraints keep $command"
  }
}

# PARASITICS
# The SPEF that sign-off extracted from this database. A name that the
# database lacks means the SPEF belongs to another layout.
sta::redirect_string_begin
read_spef $::env(SPEF)
set spef_messages [sta::redirect_string_end]
set lost [lsearch -all -inline -regexp [split $spef_messages \n] {not found}]
if {[llength $lost]} {
  lappend faults "[llength $lost] SPEF names not found ([string trim [lindex $lost 0]])"
}

# VIEW
# Written under a temporary name and kept only if its arcs suit the mode.
set partial $view.partial
file delete $view $partial
write_timing_model -library_name $library -cell_name $level $partial

# EARLY ARCS
# write_timing_model keeps the latest clock-to-output alone, which a
# reader's hold checks at the outputs would use as well. Each arc gets an
# early timing group measured in this session, except in the top's shift
# views: there the late figure measured at scan_out[0] differed from the
# view's by 8.4 ps, so add_early_arcs refused them, and they stay late only.
if {!($level eq "lta_top" && $mode eq "shift")} {
  source [file join [file dirname [info script]] early_arcs.tcl]
  add_early_arcs $partial
}

# ARCS
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[llength [get_ports -quiet $name]]} {
      dict set clock_ports $name [get_name $clock]
    }
  }
}
set cell [get_lib_cells $library/$level]
set arcs {}
set counts {}
foreach arc_set [$cell timing_arc_sets] {
  set role [$arc_set role]
  dict incr counts $role
  if {$role in {setup hold "Reg Clk to Q"}} {
    set related [get_name [$arc_set from]]
    set port [get_name [$arc_set to]]
    dict lappend arcs $port [list $role $related]
    if {![dict exists $clock_ports $related]} {
      lappend faults "$port has a $role arc from $related, which carries no clock in $mode mode"
    }
  }
}
set related_ports [lsort -unique [lmap arc [concat {*}[dict values $arcs]] { lindex $arc 1 }]]
dict for {port clock} $clock_ports {
  if {$port ni $related_ports} {
    lappend faults "$clock at $port is the clock of no arc"
  }
}
dict for {role count} $counts {
  puts [format "ARCS %-28s %5d" $role $count]
}
puts "CLOCK PORTS [dict keys $clock_ports]"

# SHIFT MODE ARCS
# Every branch runs on scan_clk in shift, so every arc must count from a
# source of scan_clk. The chain ports and every output must have one.
# Inputs that reach only the data pins of scan flops have none, because
# shift mode drops those checks.
if {$mode eq "shift"} {
  set scan_sources [dict keys [dict filter $clock_ports value scan_clk]]
  if {![llength $scan_sources]} {
    lappend faults "scan_clk is not a clock of the constraints"
  }
  dict for {port port_arcs} $arcs {
    foreach arc $port_arcs {
      lassign $arc role related
      if {$related ni $scan_sources} {
        lappend faults "$port has a $role arc from $related, which is not a source of scan_clk"
      }
    }
  }
  set scan_outputs [get_ports -quiet scan_out*]
  set scan_inputs [get_ports -quiet scan_in*]
  if {![llength $scan_inputs] || ![llength $scan_outputs]} {
    lappend faults "the level has no chain ports"
  }
  foreach object [concat $scan_inputs [all_outputs]] {
    set port [get_full_name $object]
    if {[sta::pin_sim_logic_value [sta::get_port_pin $object]] in {0 1}} {
      continue
    }
    if {![dict exists $arcs $port]} {
      lappend faults "$port has no arc in shift mode"
      continue
    }
    set roles [lsort -unique [lmap arc [dict get $arcs $port] { lindex $arc 0 }]]
    if {[string match scan_in* $port] && ("setup" ni $roles || "hold" ni $roles)} {
      lappend faults "$port lacks a setup or a hold arc (has $roles)"
    }
  }
  set untimed {}
  foreach port [lmap object [all_inputs] { get_full_name $object }] {
    if {![dict exists $arcs $port] && ![dict exists $clock_ports $port]} {
      lappend untimed $port
    }
  }
  puts "INPUTS WITHOUT ARCS [llength $untimed]: $untimed"
  foreach port [lsort -dictionary [dict keys $arcs]] {
    puts "SHIFT ARCS $port: [lsort -unique [dict get $arcs $port]]"
  }
}

if {[llength $faults]} {
  file delete $partial
  foreach fault $faults {
    puts "FAULT $fault"
  }
  puts "VIEW NOT MADE: $level $mode $corner, no file written as $view"
  exit 1
}
file rename $partial $view
puts "VIEW WRITTEN: $view ($library)"
