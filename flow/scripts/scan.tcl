# FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and Vt. The reset
# synchronizer flops have an asynchronous reset, which no ASAP7 scan flop
# has, so they stay off the chains.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

    # odb only swaps masters with equal pins, so the flop is rebuilt
    # under its own name with its own nets.
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "Scan flops swapped in: $swapped"
}

# CLOCK BRANCH
# Walks the clock net up from a flop to its functional clock port, through
# the scan clock mux, and notes the first clock gate on the way. Returns
# {port gate}, with an empty gate on an ungated branch.
proc clock_branch {net {depth 0}} {
  global clock_branch_memo
  set key [$net getName]
  if {[info exists clock_branch_memo($key)]} {
    return $clock_branch_memo($key)
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {scan_clk test_mode}} {
      set found [list [$bterm getName] ""]
    }
  }
  if {$found eq {} && $depth < 8} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set is_gate [string match ICG* [[$driver getMaster] getName]]
      foreach input [$driver getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        if {$is_gate && [[$input getMTerm] getName] ne "CLK"} continue
        set upstream [clock_branch [$input getNet] [expr {$depth + 1}]]
        if {$upstream eq {}} continue
        set found $upstream
        if {$is_gate && [lindex $found 1] eq ""} {
          set found [list [lindex $found 0] [$driver getName]]
        }
        break
      }
      break
    }
  }
  set clock_branch_memo($key) $found
  return $found
}

# The flop that a synchronizer's first stage feeds, directly or through a
# few single-load gates (inverter, synchronous reset); empty for any other
# flop.
proc synchronizer_follower {flop} {
  if {![regexp {/stage1(\\?\[|\$)} [$flop getName]]} {
    return ""
  }
  set net [[$flop findITerm QN] getNet]
  for {set hop 0} {$hop < 4} {incr hop} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq "" || [$output getNet] eq "NULL"} {
      return ""
    }
    set net [$output getNet]
  }
  return ""
}

# Serpentine order: bands of 5.4 um from north to south, alternating
# direction, so that each chain link is short.
proc serpentine {flops} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {-int($y / 5400)}]
    set along [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# CHAIN STITCHING
# chains: {scan_in scan_out port gating} for each chain, where port is the
# functional clock port and gating one of gated, ungated or any. Within a
# chain the flops go branch by branch, and a lockup latch (DLLx1, open while
# the launching clock is low) sits wherever the chain changes branch. A
# synchronizer's second stage always follows its first, so no chain ends
# on a first stage and a first stage feeds only its second stage.
proc stitch_scan_chains {chains} {
  global clock_branch_memo
  array unset clock_branch_memo
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
  set head_latch_master [$db findMaster DHLx1_ASAP7_75t_L]
  set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
  set test_mode_net [[$block findBTerm test_mode] getNet]

  set members {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set branch [clock_branch [[$inst findITerm CLK] getNet]]
    if {$branch eq {}} {
      error "scan flop [$inst getName] has no functional clock"
    }
    dict lappend members $branch $inst
  }

  set chain_index 0
  set placed 0
  set report {}
  foreach chain $chains {
    lassign $chain scan_in scan_out port gating

    # Flops of this chain, branch by branch from the north.
    set branches {}
    dict for {branch flops} $members {
      lassign $branch branch_port gate
      if {$branch_port ne $port} continue
      if {$gating eq "gated" && $gate eq ""} continue
      if {$gating eq "ungated" && $gate ne ""} continue
      set top 0
      foreach flop $flops { set top [expr {max($top, [lindex [$flop getLocation] 1])}] }
      lappend branches [list $top $gate $flops]
    }
    set followers {}
    foreach branch $branches {
      foreach flop [lindex $branch 2] {
        set follower [synchronizer_follower $flop]
        if {$follower ne ""} { dict set followers [$follower getName] $flop }
      }
    }
    set order {}
    foreach branch [lsort -integer -decreasing -index 0 $branches] {
      lassign $branch top gate flops
      foreach flop [serpentine $flops] {
        if {[dict exists $followers [$flop getName]]} continue
        lappend order [list $gate $flop]
        set follower [synchronizer_follower $flop]
        if {$follower ne ""} { lappend order [list $gate $follower] }
      }
    }
    if {$order eq {}} {
      error "scan chain $scan_in has no flops on $port ($gating)"
    }

    # Links from scan_in through every flop to scan_out.
    set previous_net [[$block findBTerm $scan_in] getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_in_net_$chain_index"]
      [$block findBTerm $scan_in] connect $previous_net
    }
    set previous_gate ""
    set previous_flop ""
    set lockups 0

    # The chain starts with a latch that is open while the first flop's
    # clock is high, so the flop takes the value held since the falling
    # edge and the port's zero minimum delay needs no hold buffers.
    set first_flop [lindex $order 0 1]
    set name "scan_lockup_${chain_index}_head"
    set latch [odb::dbInst_create $block $head_latch_master $name]
    set latch_net [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm D] connect $previous_net
    [$latch findITerm CLK] connect [[$first_flop findITerm CLK] getNet]
    [$latch findITerm Q] connect $latch_net
    lassign [$first_flop getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    set previous_net $latch_net
    foreach item $order {
      lassign $item gate flop
      if {$previous_flop ne "" && $gate ne $previous_gate} {
        set name "scan_lockup_${chain_index}_$lockups"
        set latch [odb::dbInst_create $block $latch_master $name]
        set latch_net [odb::dbNet_create $block "${name}_q"]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
        [$latch findITerm Q] connect $latch_net
        lassign [$previous_flop getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        set previous_net $latch_net
        incr lockups
      }
      [$flop findITerm SI] connect $previous_net
      set previous_net [[$flop findITerm QN] getNet]
      set previous_gate $gate
      set previous_flop $flop
    }
    # SCAN OUT
    # The RTL ties the port low. Outside test mode it stays low behind an
    # AND gate, since the chain's last flop has no reset. The tie and its
    # port buffer go once nothing else loads them. A tie net that stays
    # keeps the port's name, and Verilog joins nets by name, so it is
    # renamed.
    set out_term [$block findBTerm $scan_out]
    set net [$out_term getNet]
    $out_term disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
      set upstream "NULL"
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        set driver_master [[$driver getMaster] getName]
        if {![regexp {^(TIE|BUF)} $driver_master]} {
          error "scan_out $scan_out is driven by [$driver getName] ($driver_master)"
        }
        if {[string match BUF* $driver_master]} {
          set upstream [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $net
      set net $upstream
    }
    if {$net ne "NULL" && [$net getName] eq [$out_term getName]} {
      $net rename "scan_tie_$chain_index"
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain_index"]
    set out_net [odb::dbNet_create $block [$out_term getName]]
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm Y] connect $out_net
    $out_term connect $out_net
    lassign [$previous_flop getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    lappend report [format "%-12s %-12s %-10s %-8s %6d flops %3d lockup latches and a head latch" \
      $scan_in $scan_out $port $gating [llength $order] $lockups]
    incr placed [llength $order]
    incr chain_index
  }

  set total 0
  dict for {branch flops} $members { incr total [llength $flops] }
  foreach line $report { puts $line }
  if {$placed != $total} {
    error "scan chains hold $placed of $total scan flops"
  }
}
