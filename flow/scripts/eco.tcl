source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] clock_procs.tcl]

# The routed database is repaired on the wires as extracted, with the
# extraction rules and via resistances of sign-off, at the slow and fast
# corner. Unchanged cells keep their places, and only the nets whose pins
# change are routed again. Three sessions follow each other: the clock
# balance, then slews, setup and hold in the functional mode, then hold
# in shift with the shift constraints, which routes what all three
# changed. Each session reads the constraints afresh, because the port
# budgets count from the clock's mean arrival. Two more sessions repair
# what that full route left, on its extracted wires, first in the
# functional mode and then in shift, and the last routes the top again on
# the guides of that route, with new guides for the nets that they change.
set ::clock_tree_built 1
set eco_mode $::env(ECO_MODE)
set stages {clock {6_2_route 6_3_eco_clock} func {6_3_eco_clock 6_3_eco_func} shift {6_3_eco_func 6_3_eco}
  fixfunc {6_3_eco 6_4_eco_fixfunc} fix {6_4_eco_fixfunc 6_4_eco_fix} lane {6_2_route 6_3_eco}}
lassign [dict get $stages $eco_mode] source_stage target_stage
open_stage $source_stage
set block [ord::get_db_block]

# The kit's clock gates lose their clock arc while the test enable is
# held at 1, which leaves every gated register unclocked in shift, and
# the timer then crashes on the lockup latches behind them. test_mode is
# freed; the functional clock ports stay held at 0, so the muxes still
# pass scan_clk alone.
if {$eco_mode in {shift fix}} {
  unset_case_analysis [get_ports test_mode]
}
file mkdir $stage_dir/reports

# REPORTS
# In shift, with both corners loaded, the timer crashes when it sums the
# setup slack of the lockup latches (report_tns). Shift reports hold
# alone, which is what the shift session repairs.
proc eco_timing_report {} {
  if {$::eco_mode in {shift fix}} {
    report_worst_slack -min
    report_checks -path_delay min -group_path_count 5 -format end
  } else {
    report_stage_timing
  }
  report_hold_cells
}

# PARASITICS
# Nets that the earlier sessions changed are not routed yet. Their old
# wires stay for the extraction, and the timer warns where a pin has left
# one (STA-1651).
set unrouted_nets {}
file delete -force $stage_dir/$target_stage.nets
if {[file exists $stage_dir/$source_stage.nets]} {
  set file [open $stage_dir/$source_stage.nets]
  set unrouted_nets [read $file]
  close $file
}
extract_wires eco_$eco_mode
eco_timing_report

# Cells on the database before the repair, with their masters, and the
# nets whose pins the repair moves.
set touched_nets [dict create]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# HOLD CELL TRIM
# Hold repair in the tree and route stages may leave a path more delay
# than hold needs once the wires are extracted. In Release 1.2's first
# lane (lane-release-8), two HB4xp67 on cfg_wdata[18] held 53.8 ps of
# hold slack at FF while setup missed by 2.7 ps at SS in sign-off's
# timing (+4.1 ps in this stage's). For each endpoint under the setup
# margin, each hold cell on its worst path steps down to the next
# smaller delay cell while the worst hold slack through the cell stays
# at the hold margin or above and setup gains; otherwise it is put back.
proc hold_cell_ladder {master} {
  if {![regexp {^HB([1-4])xp67_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
    return {}
  }
  set smaller {}
  for {set step [expr {$size - 1}]} {$step >= 1} {incr step -1} {
    lappend smaller HB${step}xp67_ASAP7_75t_$vt
  }
  lappend smaller BUFx2_ASAP7_75t_$vt
  return $smaller
}

proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}

proc trim_hold_cells {setup_margin hold_margin} {
  # Names first, since the timer's paths do not outlive a cell change.
  set targets {}
  foreach path_end [sta::find_timing_paths -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack] {
    # Scan inputs shift on scan_clk at its own period (shift mode).
    if {[regexp {/SI$} [get_full_name [$path_end pin]]]} continue
    set cells {}
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || [sta::pin_direction $pin] ne "output"} continue
      set inst_name [get_full_name $inst]
      if {[llength [hold_cell_ladder [get_property [get_cells $inst_name] ref_name]]]} {
        lappend cells $inst_name [get_full_name $pin]
      }
    }
    if {[llength $cells]} {
      lappend targets [get_full_name [$path_end pin]] $cells
    }
  }
  set trimmed 0
  foreach {end_name cells} $targets {
    set end_pin [get_pins $end_name]
    foreach {inst_name out_name} $cells {
      set cell [get_cells $inst_name]
      set out_pin [get_pins $out_name]
      set master [get_property $cell ref_name]
      foreach smaller [hold_cell_ladder $master] {
        set setup_before [pin_slack $end_pin max]
        if {$setup_before >= $setup_margin} break
        replace_cell $cell [lindex [get_lib_cells $smaller] 0]
        set hold_after [pin_slack $out_pin min]
        set setup_after [pin_slack $end_pin max]
        if {$hold_after < $hold_margin || $setup_after <= $setup_before} {
          replace_cell $cell [lindex [get_lib_cells $master] 0]
          break
        }
        puts [format "HOLD TRIM %s %s to %s: setup at %s %.1f to %.1f ps, hold through it %.1f ps" \
          $inst_name $master $smaller $end_name $setup_before $setup_after $hold_after]
        set master $smaller
        incr trimmed
      }
    }
  }
  puts "HOLD TRIM: $trimmed cells resized"
}

# CLOCK BRANCHES
# The tree stage balances its leaves on estimated wires, which put them
# 125 ps apart once extracted (flat timing, top-route-3), while each leaf
# by itself spread less than 36 ps. A branch is what hangs below the
# trunk: a column or module clock gate, an ungated tap buffer or a lane
# pin. Its latency is measured on the extracted wires, and a lane counts
# with the clock tree paths of its view.
if {$level eq "lta_top"} {
  set lane_tree [lane_tree_latency SS]
  set lane_middle [expr {([lindex $lane_tree 0] + [lindex $lane_tree 1]) / 2.0}]
}

proc is_flop {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

# Flip-flops behind a clock net, through buffers, inverters and gates.
proc flops_behind {net} {
  set flops {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
      if {[is_flop $inst]} {
        lappend flops $inst
        continue
      }
      foreach output {Y GCLK} {
        set out [$inst findITerm $output]
        if {$out ne "NULL" && [$out getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $flops
}

# Branches: {input_iterm flops}. The trunk is the port's mux, the drop,
# the trunk buffers and the tree stage's pads.
proc clock_branches {} {
  set block [ord::get_db_block]
  set branches {}
  set queue [list [[$block findBTerm core_clk] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[$inst isBlock]} {
        lappend branches [list $iterm {}]
      } elseif {[regexp {^(u_core_clock_mux/|core_clk_drop|core_clk_trunk|core_clk_tap|core_clk_pad)|(^|/)(core_clk_eco_pad|core_clk_lane_driver)} $name]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        lappend branches [list $iterm [flops_behind [[$inst findITerm GCLK] getNet]]]
      } elseif {[string match core_clk_free* $name]} {
        lappend branches [list $iterm [flops_behind [[$inst findITerm Y] getNet]]]
      } else {
        error "unexpected load of the core_clk trunk: $name"
      }
    }
  }
  return $branches
}

# Mid-range of latency at SS behind each branch, in ps.
proc branch_middles {branches} {
  set latency [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set latency [string map {\\ {}} [get_full_name $pin]] [sta::time_sta_ui [dict get $corners SS]]
  }
  set middles {}
  foreach branch $branches {
    lassign $branch iterm flops
    if {[[$iterm getInst] isBlock]} {
      lappend middles [expr {[dict get [pin_arrival [pin_name $iterm]] SS] + $::lane_middle}]
      continue
    }
    set times [lmap flop $flops {dict get $latency [string map {\\ {}} "[$flop getName]/CLK"]}]
    lappend middles [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  }
  return $middles
}

proc report_branches {branches} {
  set middles [branch_middles $branches]
  foreach branch $branches middle $middles {
    puts [format "  %-32s %5d flops  mid-range %.1f ps" [pin_name [lindex $branch 0]] [llength [lindex $branch 1]] $middle]
  }
  puts [format "Branch mid-ranges at SS: %.1f to %.1f ps" [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles]]
  return $middles
}

# The tree stage's pads in front of a branch, nearest first: buffers
# that drive nothing but the next pad or the branch.
proc branch_pads {iterm} {
  set pads {}
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {(^|/)core_clk_(eco_)?pad} [$inst getName]]} break
    if {[llength [$net getITerms]] != 2} break
    lappend pads $inst
    set net [[$inst findITerm A] getNet]
  }
  return $pads
}

# A pad is taken out by joining its load to its input net.
proc remove_pad {pad} {
  set input_net [[$pad findITerm A] getNet]
  set output_net [[$pad findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] eq $pad} continue
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output_net

  # The input net's old wire still ends on the pad's pin, and write_spef
  # followed it to the destroyed instance and crashed. The net goes
  # without a wire, and so without parasitics, until the next route.
  if {[$input_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$input_net getWire]
  }
  dict set ::touched_nets [$input_net getName] $input_net
}

# Every branch is brought to one target, by pads added in front of the
# early ones and the pads taken out of the late ones. The target is the
# lowest that every branch can reach, which keeps the insertion delay
# down. Each round measures the branches again; pads added in a round
# have no wires until the next route, so a round after the first judges
# them on their pins alone.
proc balance_clock {rounds prefix} {
  set branches [clock_branches]
  set middles [report_branches $branches]
  set step 21.0
  set floors [lmap branch $branches middle $middles {
    expr {$middle - [llength [branch_pads [lindex $branch 0]]] * $step}
  }]
  set target [tcl::mathfunc::max {*}$floors]
  puts [format "Clock balance target at SS: %.1f ps" $target]
  set added 0
  set removed 0
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    foreach branch $branches middle $middles {
      set iterm [lindex $branch 0]
      set pads [expr {int(round(($target - $middle) / $step))}]
      lassign [centre $iterm] x y
      for {set index 0} {$index < $pads} {incr index} {
        insert_buffer -load_pins [get_pins [pin_name $iterm]] -buffer_cell $::clock_pad_buffer \
          -buffer_name $prefix$added -net_name ${prefix}_net$added \
          -location [list $x $y]
        incr added
        incr changed
      }
      foreach pad [lrange [branch_pads $iterm] 0 [expr {-$pads - 1}]] {
        remove_pad $pad
        incr removed
        incr changed
      }
    }
    if {$changed == 0} break
    set middles [report_branches $branches]
  }
  puts "Clock balance pads removed: $removed"
  puts "Clock balance pads: $added"
}

if {$eco_mode eq "clock"} {
  # CLOCK BALANCE
  # A lane pin on a crowded trunk net gets a buffer of its own. Lane 0's
  # pin hung on a trunk node with 14 other loads, at 102 ps of slew, which
  # the view's clock paths do not depend on and which flat timing read as
  # 18 ps more latency inside the lane. A trunk node of the tree stage
  # drives two lane pins and two or three tap buffers, all within one lane
  # pitch, and a buffer there would only add to the insertion delay.
  set lane_drivers 0
  foreach branch [clock_branches] {
    set iterm [lindex $branch 0]
    if {![[$iterm getInst] isBlock]} continue
    set loads [llength [lsearch -all -inline -not [lmap other [[$iterm getNet] getITerms] {$other isOutputSignal}] 1]]
    if {$loads > 5} {
      lassign [centre $iterm] x y
      insert_buffer -load_pins [get_pins [pin_name $iterm]] -buffer_cell $clock_root_buffer \
        -buffer_name core_clk_lane_driver$lane_drivers -net_name core_clk_lane_driver_net$lane_drivers \
        -location [list $x $y]
      incr lane_drivers
    }
  }

  balance_clock 3 core_clk_eco_pad
}

# SLEW, SETUP AND HOLD
# Scan controls are constants in functional mode and hide their nets
# from repair, as at global route. The lane's views hold only the latest
# clock-to-output, and flat timing read a path from a lane output 6.5 ps
# worse for hold than the view gave (flat-timing-2). The functional hold
# repair takes the lanes' arcs 10% early instead of 5%, which moves the
# paths from a lane's outputs about 10 ps earlier at FF (the lane's clock
# tree lies inside its clock-to-output arcs).
if {$eco_mode in {func fixfunc}} {
  if {$eco_mode eq "fixfunc"} {
    # The shift session's full route moved the clock trunk's wires, and
    # four functional hold endpoints repaired to +5 ps read -7.5 ps at FF
    # after it (top-signoff-4). The global router keeps every other
    # net's guides from here to the fix session's route.
    global_route -start_incremental
    # The clock session balanced the branches on wires that the shift
    # session's full route then replaced: the branch mid-ranges at SS
    # spread from 538.9 to 570.7 ps before that route and from 503.8 to
    # 564.6 ps after it, and a launch branch of the APB answer path
    # arrived 78 ps after its capture branch, which left setup 17 ps
    # short at SS (top-release-3). The branches are balanced once more
    # on the extracted wires of that route, in one round, since new pads
    # have no wires until the fix session routes them.
    if {$level eq "lta_top"} {
      balance_clock 1 core_clk_eco_pad_f
    }
    set repair_slew_margin $eco_fix_slew_margin
    set repair_setup_margin $eco_fix_setup_margin
    set repair_hold_margin $eco_fix_hold_margin
  } else {
    set repair_slew_margin $eco_slew_margin
    set repair_setup_margin $eco_setup_margin
    set repair_hold_margin $eco_hold_margin
  }
  unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
  repair_design -slew_margin $repair_slew_margin -max_utilization 80
  set_case_analysis 0 [get_ports {scan_en test_mode scan_in[*]}]
  # The flow's constraints time the scan flops' SI pins for hold repair,
  # at the functional clock's period. Sign-off's functional mode drops
  # them (scan_en low, as proved by scripts/prove_scan_select.sh) and
  # shift runs on scan_clk at 10 ns, so setup repair leaves them out:
  # after the full route they were the 35 worst setup endpoints (-30.6 ps
  # at u_apb/core_addr[12]/SI, smoke-fixfunc-2) and hid the real ones.
  set si_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SI"]
  set_false_path -setup -to $si_pins
  report_stage_timing
  repair_timing -setup -skip_last_gasp -setup_margin $repair_setup_margin -max_utilization 80
  set lanes [get_cells -filter "ref_name == lta_lane" *]
  if {[llength $lanes] != 8} {
    error "expected 8 lane instances, found [llength $lanes]"
  }
  set_timing_derate -early -cell_delay 0.90 $lanes
  repair_hold -hold_margin $repair_hold_margin -max_utilization 80
} elseif {$eco_mode eq "lane"} {
  # The lane's route repairs slews 10% under the limit on the global
  # route's estimate. On one placement, a buffer driving 71 register
  # inputs read 0.404 ns after extraction (lane-release-2), so the lane
  # repairs slews and hold once more on its extracted wires. The route
  # after it moved one top pin from 10% under the slew limit to 7% over,
  # so slews are held 20% under.
  global_route -start_incremental
  repair_design -slew_margin 20 -max_utilization 80
  repair_hold -hold_margin 5 -max_utilization 80
  # 20 ps of setup covers the 6.8 ps by which this stage's extraction
  # read that path better than sign-off's; the hold margin is the flow's.
  trim_hold_cells 20 $hold_margin
} elseif {$eco_mode eq "shift"} {
  repair_hold -hold_margin $eco_shift_hold_margin -max_utilization 80
} elseif {$eco_mode eq "fix"} {
  # The full route moves wires of the clock and of every net. Against the
  # estimate before it, most endpoints moved by less than 3 ps, and three
  # deskew and formatter chain links lost 18 to 21 ps (top-eco-2). The
  # global router follows the changes from here on.
  global_route -start_incremental
  repair_design -slew_margin $eco_fix_slew_margin -max_utilization 80
  repair_hold -hold_margin $eco_fix_hold_margin -max_utilization 80
}

# PLACEMENT
# Unchanged cells are locked, so that only new and resized cells move.
# A detailed route on the routed top takes nearly as long as a first one,
# so the three sessions are routed once, by the last.
set changed_nets $touched_nets
foreach name $unrouted_nets {
  dict set changed_nets $name 1
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] 1
    }
  }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $changed_nets] nets to route again"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

if {$eco_mode in {clock func fixfunc}} {
  if {$eco_mode eq "fixfunc"} {
    global_route -end_incremental -congestion_report_file $stage_dir/reports/${target_stage}_congestion.rpt
  }
  set file [open $stage_dir/$target_stage.nets w]
  puts $file [dict keys $changed_nets]
  close $file
  report_branches [clock_branches]
  report_stage_timing
  save_stage $target_stage
  exit
}

# ROUTING
proc destroy_signal_wires {nets} {
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
}
if {$eco_mode eq "shift"} {
  # An incremental route after the three sessions left the old wire of an
  # untouched port net unconnected and the router crashed
  # (checkConnectivity on apb_pwdata[22]). Every signal wire is taken up
  # instead, and the top is routed again from fresh guides, which takes
  # about as long.
  puts "ECO: [dict size $changed_nets] nets changed in the three sessions"
  destroy_signal_wires [$block getNets]
  set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
  global_route -congestion_iterations 50 \
    -congestion_report_file $stage_dir/reports/${target_stage}_congestion.rpt
  detailed_route -output_drc $stage_dir/reports/${target_stage}_drc.rpt -drc_report_iter_step 5 -verbose 1
} else {
  # The incremental global route gives the changed nets new guides and
  # keeps every other net's. With the old wires left in place, the router
  # routed every net on top of them (928,690 violations at 70% of its
  # first pass), so every signal wire is taken up and the whole top is
  # routed again on those guides.
  puts "ECO: [dict size $changed_nets] nets changed in the $eco_mode session"
  global_route -end_incremental -congestion_report_file $stage_dir/reports/${target_stage}_congestion.rpt
  destroy_signal_wires [$block getNets]
  detailed_route -output_drc $stage_dir/reports/${target_stage}_drc.rpt -drc_report_iter_step 5 -verbose 1
}
if {![design_is_routed]} {
  error "some nets are left unrouted"
}

save_stage $target_stage

# CHECKS AND REPORTS
# Shift constraints define scan_clk alone, so the clock balance is
# reported by the functional sessions and flat timing.
extract_wires $target_stage
eco_timing_report
