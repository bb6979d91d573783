source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] reports.tcl]

# Two sessions on Release 1.1's final top. The first brings in the
# trigger width logic from the patched synthesis and repairs it in the
# functional mode. The second repairs hold in shift, routes what both
# changed and writes the final database and GDS. Only the new cells are
# free for repair, and every other cell keeps its place.
set ::clock_tree_built 1
set eco_step $::env(ECO_STEP)
set eco_dir $::env(ECO_DIR)
set prefix eco_trig
file mkdir $eco_dir/reports

if {$eco_step eq "func"} {
  open_stage $::env(SOURCE_STAGE)
} else {
  set ::stage_dir $eco_dir
  open_stage 6_1_eco_func
  # Test enable freed in shift, as in the project's own shift sessions:
  # the kit's clock gates otherwise pass no edge there.
  unset_case_analysis [get_ports test_mode]
}
set block [ord::get_db_block]
set db [ord::get_db]

# FILL
if {$eco_step eq "func"} {
  remove_fillers
}

# PARASITICS
# Sign-off's SPEF of Release 1.1, one file a corner. New nets have none
# until they are routed and are timed on their pins.
proc read_parasitics {} {
  if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
    foreach corner $::corners {
      read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
    }
  } else {
    estimate_parasitics -placement
  }
}
read_parasitics

# PORT REGISTER TIMING
proc report_port_register {label} {
  foreach corner $::corners {
    foreach delay {max min} {
      set path_ends [find_timing_paths -to [get_ports trig_out] -path_delay $delay -scenes $corner]
      foreach path_end $path_ends {
        set start [get_full_name [[[$path_end path] start_path] pin]]
        puts [format "TRIG_OUT %-6s %-3s %-3s slack %7.1f ps from %s" $label $corner $delay \
          [sta::time_sta_ui [$path_end slack]] $start]
      }
    }
  }
}
report_port_register before
report_worst_slack -max
report_worst_slack -min

# CONNECTION SNAPSHOT
# Each net's pins with their cells' masters and places, to find the nets
# whose wires no longer fit.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port:[$bterm getName]"
  }
  return [lsort $pins]
}

proc snapshot {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins [$net getName] [net_pins $net]
  }
  return $pins
}

proc changed_nets {before} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

set start_pins [snapshot]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

# Only the detailed route before the edits lets the global router keep
# every other net's guides.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  global_route -start_incremental
}

if {$eco_step eq "func"} {
  # NETLISTS
  # The patched synthesis and Release 1.1's, each linked into a database
  # of its own (flow/scripts/eco_netlist.tcl).
  set new_db [odb::dbDatabase_create]
  odb::read_db $new_db $eco_dir/1_synth.odb
  set new_block [[$new_db getChip] getBlock]
  set old_db [odb::dbDatabase_create]
  odb::read_db $old_db $eco_dir/1_synth_rel11.odb
  set old_block [[$old_db getChip] getBlock]

  proc is_sequential {master_name} {
    return [regexp {^(DFF|SDF|DLL|DHL|ICG)} $master_name]
  }

  # Drive strength and Vt off a master's name: NAND2xp5_ASAP7_75t_R
  # and NAND2x1_ASAP7_75t_L are both NAND2.
  proc function_of {master_name} {
    regsub {x[0-9p]+_ASAP7_75t_(L|R|SL)$} $master_name {} base
    return $base
  }

  # {port BTERM}, {cell ITERM} or {none ""} for the driver of a net.
  proc driver_of {net} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [list cell $iterm]
      }
    }
    return [list none ""]
  }

  # SIGNATURES
  # A net's signature is its driver's master and output pin with the
  # signatures of the driver's inputs, down to registers, macros, ports
  # and ties. Equal strings get one number, shared by both netlists, so
  # equal numbers mean equal logic. Synthesis of the patched RTL
  # restructured logic that the patch does not change (the APB state
  # decode, and through it some 1,800 gates in three modules), so a new
  # net whose structure is new but whose random simulation matches a
  # Release 1.1 net takes that net's number, once an exhaustive
  # evaluation over at most 14 inputs proves the two equal.
  set signature_ids [dict create]
  proc intern {text} {
    global signature_ids
    if {![dict exists $signature_ids $text]} {
      dict set signature_ids $text [dict size $signature_ids]
    }
    return [dict get $signature_ids $text]
  }

  set pattern_mask [expr {(1 << 256) - 1}]
  set support_limit 14
  expr {srand(1)}
  proc leaf_pattern {text} {
    global leaf_patterns
    if {![info exists leaf_patterns($text)]} {
      set value 0
      for {set word 0} {$word < 8} {incr word} {
        set value [expr {($value << 32) | int(rand() * 4294967296.0)}]
      }
      set leaf_patterns($text) $value
    }
    return $leaf_patterns($text)
  }

  # A cell's function as a Tcl expression over its pin names, from the
  # Liberty function of its output.
  proc gate_function {master_name pin} {
    global gate_functions
    if {![info exists gate_functions($master_name/$pin)]} {
      set port [lindex [get_lib_pins $master_name/$pin] 0]
      set function [$port function]
      if {$function eq ""} {
        error "$master_name/$pin has no function"
      }
      regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {${&}} function
      set gate_functions($master_name/$pin) [string map {! ~ * & + |} $function]
    }
    return $gate_functions($master_name/$pin)
  }
  proc evaluate {function values mask} {
    dict with values {}
    return [expr "($function) & $mask"]
  }

  proc leaf_text {net} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return "port:[$driver getName]"
    }
    if {$kind eq "none"} {
      return "undriven:[$net getName]"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [is_sequential [$master getName]]} {
      return "cell:[$inst getName]/[[$driver getMTerm] getName]"
    }
    if {[string match TIE* [$master getName]]} {
      return "tie:[$master getName]"
    }
    return ""
  }

  proc leaf_value {text mask} {
    if {[string match tie:TIEHI* $text]} {
      return $mask
    }
    if {[string match tie:* $text] || [string match undriven:* $text]} {
      return 0
    }
    if {$mask == $::pattern_mask} {
      return [leaf_pattern $text]
    }
    return [dict get $::exact_patterns $text]
  }

  # Exact value of a net over the patterns in exact_patterns.
  proc exact_value {net memo_name} {
    upvar $memo_name memo
    if {[info exists memo([$net getId])]} {
      return $memo([$net getId])
    }
    set text [leaf_text $net]
    if {$text ne ""} {
      set value [leaf_value $text $::exact_mask]
    } else {
      set driver [lindex [driver_of $net] 1]
      set inst [$driver getInst]
      set values {}
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        dict set values [[$iterm getMTerm] getName] [exact_value [$iterm getNet] memo]
      }
      set value [evaluate [gate_function [[$inst getMaster] getName] [[$driver getMTerm] getName]] $values $::exact_mask]
    }
    set memo([$net getId]) $value
    return $value
  }

  proc exactly_equal {new_net old_net inputs} {
    set count [llength $inputs]
    set width [expr {1 << $count}]
    set ::exact_mask [expr {(1 << $width) - 1}]
    set ::exact_patterns [dict create]
    set index 0
    foreach text $inputs {
      set block_width [expr {1 << $index}]
      set pattern [expr {((1 << $block_width) - 1) << $block_width}]
      set span [expr {2 * $block_width}]
      while {$span < $width} {
        set pattern [expr {$pattern | ($pattern << $span)}]
        set span [expr {2 * $span}]
      }
      dict set ::exact_patterns $text $pattern
      incr index
    }
    array set new_memo {}
    array set old_memo {}
    return [expr {[exact_value $new_net new_memo] == [exact_value $old_net old_memo]}]
  }

  proc signature {tag net} {
    global signature_memo simulation support old_ids old_by_simulation pattern_mask support_limit
    if {[info exists signature_memo($tag,[$net getId])]} {
      return $signature_memo($tag,[$net getId])
    }
    set stack [list $net]
    while {[llength $stack]} {
      set top [lindex $stack end]
      set key $tag,[$top getId]
      if {[info exists signature_memo($key)]} {
        set stack [lrange $stack 0 end-1]
        continue
      }
      set leaf [leaf_text $top]
      if {$leaf ne ""} {
        set signature_memo($key) [intern $leaf]
        set simulation($key) [leaf_value $leaf $pattern_mask]
        set support($key) [expr {[string match tie:* $leaf] ? {} : [list $leaf]}]
        set stack [lrange $stack 0 end-1]
        continue
      }
      set driver [lindex [driver_of $top] 1]
      set inst [$driver getInst]
      set inputs {}
      set values {}
      set inputs_support {}
      set waiting 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set input_net [$iterm getNet]
        if {$input_net eq "NULL"} {
          error "open input [$inst getName]/$pin"
        }
        set input_key $tag,[$input_net getId]
        if {[info exists signature_memo($input_key)]} {
          lappend inputs "$pin=$signature_memo($input_key)"
          dict set values $pin $simulation($input_key)
          if {$support($input_key) eq "big" || $inputs_support eq "big"} {
            set inputs_support big
          } else {
            lappend inputs_support {*}$support($input_key)
          }
        } elseif {[info exists ::signature_open($input_key)]} {
          error "combinational loop through [$input_net getName]"
        } else {
          lappend stack $input_net
          set waiting 1
        }
      }
      if {$waiting} {
        set ::signature_open($key) 1
        continue
      }
      unset -nocomplain ::signature_open($key)
      set master_name [[$inst getMaster] getName]
      set pin [[$driver getMTerm] getName]
      set id [intern "$master_name:$pin|[join [lsort $inputs] ,]"]
      set value [evaluate [gate_function $master_name $pin] $values $pattern_mask]
      if {$inputs_support ne "big"} {
        set inputs_support [lsort -unique $inputs_support]
        if {[llength $inputs_support] > $support_limit} {
          set inputs_support big
        }
      }
      if {$tag eq "new" && ![dict exists $old_ids $id] && [dict exists $old_by_simulation $value]} {
        foreach old_net [dict get $old_by_simulation $value] {
          set old_key old,[$old_net getId]
          if {$inputs_support eq "big" || $support($old_key) eq "big"} continue
          set union [lsort -unique [concat $inputs_support $support($old_key)]]
          if {[llength $union] > $support_limit} continue
          if {[exactly_equal $top $old_net $union]} {
            set id $signature_memo($old_key)
            break
          }
        }
      }
      set signature_memo($key) $id
      set simulation($key) $value
      set support($key) $inputs_support
      set stack [lrange $stack 0 end-1]
    }
    return $signature_memo($tag,[$net getId])
  }

  # Release 1.1's nets first, by number and by simulation.
  set old_ids [dict create]
  set old_by_simulation [dict create]
  set old_net_of [dict create]
  foreach net [$old_block getNets] {
    set id [signature old $net]
    dict set old_ids $id 1
    lassign [driver_of $net] kind driver
    if {$kind eq "none" || [string match tie:* [leaf_text $net]]} continue
    dict lappend old_by_simulation $simulation(old,[$net getId]) $net
    if {![dict exists $old_net_of $id]} {
      dict set old_net_of $id $net
    }
  }

  # Register inputs, clock gate and latch inputs, macro inputs and output
  # ports, each with the net that it reads.
  proc endpoints {block} {
    set found [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set master_name [$master getName]
      if {![$master isBlock] && ![is_sequential $master_name]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(DFF|SDF)} $master_name] && $pin ne "D"} continue
        if {[string match ICG* $master_name] && $pin eq "CLK"} continue
        if {[regexp {^(DLL|DHL)} $master_name] && $pin ne "D"} continue
        dict set found "[$inst getName]/$pin" [$iterm getNet]
      }
    }
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
        dict set found "port:[$bterm getName]" [$bterm getNet]
      }
    }
    return $found
  }

  # CHANGED ENDPOINTS
  set new_endpoints [endpoints $new_block]
  set old_endpoints [endpoints $old_block]
  set changed {}
  dict for {name net} $new_endpoints {
    if {![dict exists $old_endpoints $name] ||
        [signature new $net] != [signature old [dict get $old_endpoints $name]]} {
      lappend changed $name
    }
  }
  dict for {name net} $old_endpoints {
    if {![dict exists $new_endpoints $name]} {
      error "endpoint $name is gone from the patched netlist"
    }
  }
  puts "ECO endpoints changed by the patch: [llength $changed]"
  foreach name $changed {
    puts "  $name"
  }

  # NEW REGISTERS
  # Registers of the patched netlist that the top lacks keep their
  # synthesized names, as scan flops of the same drive and Vt.
  set new_flops [dict create]
  set eco_net_memo [dict create]
  set added 0
  foreach inst [$new_block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_sequential $master_name] || [$block findInst [$inst getName]] ne "NULL"} continue
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
      error "new register [$inst getName] is a $master_name"
    }
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [$inst getName]]
    set output [odb::dbNet_create $block ${prefix}_q$added]
    [$flop findITerm QN] connect $output
    dict set new_flops [$inst getName] $flop
    dict set eco_net_memo [[[$inst findITerm QN] getNet] getId] $output
    incr added
  }
  puts "ECO registers added: [dict size $new_flops]"

  # CONE COPY
  # A net of the patched netlist on the top: a register, macro or port
  # by name, logic that Release 1.1 had by its gate there (same function,
  # any size), anything else as a new gate.
  set new_gates 0
  # The top's net for a register, macro or port output of either
  # netlist, found by name.
  proc leaf_net {kind driver} {
    global block prefix new_gates
    if {$kind eq "port"} {
      # The port's own buffer, where it has one.
      set result [[$block findBTerm [$driver getName]] getNet]
      set loads [lsearch -all -inline -not [lmap iterm [$result getITerms] {$iterm isInputSignal}] 0]
      if {[llength $loads] == 1} {
        foreach iterm [$result getITerms] {
          set load [$iterm getInst]
          if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
            set result [[$load findITerm Y] getNet]
          }
        }
      }
      return $result
    }
    set name [[$driver getInst] getName]
    set pin [[$driver getMTerm] getName]
    set target [$block findInst $name]
    if {$target eq "NULL"} {
      error "$name is not on the top"
    }
    set result [[$target findITerm $pin] getNet]
    if {$result eq "NULL"} {
      set result [odb::dbNet_create $block ${prefix}_net$new_gates]
      [$target findITerm $pin] connect $result
      incr new_gates
    }
    return $result
  }

  # Release 1.1's net on the top: a leaf by name, a gate by its name
  # where the top still has it with the same function.
  proc reused_net {old_net} {
    global block
    lassign [driver_of $old_net] kind driver
    if {[leaf_text $old_net] ne ""} {
      return [leaf_net $kind $driver]
    }
    set old_inst [$driver getInst]
    set target [$block findInst [$old_inst getName]]
    if {$target eq "NULL" ||
        [function_of [[$target getMaster] getName]] ne [function_of [[$old_inst getMaster] getName]]} {
      return NULL
    }
    return [[$target findITerm [[$driver getMTerm] getName]] getNet]
  }

  proc eco_net {net} {
    global eco_net_memo block db prefix new_gates old_net_of
    set id [$net getId]
    if {[dict exists $eco_net_memo $id]} {
      return [dict get $eco_net_memo $id]
    }
    lassign [driver_of $net] kind driver
    if {$kind eq "none"} {
      error "undriven net [$net getName] in the patched netlist"
    }
    set text [leaf_text $net]
    if {$text ne "" && ![string match tie:* $text]} {
      set result [leaf_net $kind $driver]
      dict set eco_net_memo $id $result
      return $result
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    set signature_id [signature new $net]
    if {$text eq "" && [dict exists $old_net_of $signature_id]} {
      set result [reused_net [dict get $old_net_of $signature_id]]
      if {$result ne "NULL"} {
        dict set eco_net_memo $id $result
        return $result
      }
    }
    set gate [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$new_gates]
    set result [odb::dbNet_create $block ${prefix}_net$new_gates]
    incr new_gates
    [$gate findITerm $pin] connect $result
    dict set eco_net_memo $id $result
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      [$gate findITerm [[$iterm getMTerm] getName]] connect [eco_net [$iterm getNet]]
    }
    return $result
  }

  # RECONNECTION
  # Each changed endpoint reads its new cone. The port keeps its output
  # buffer, whose input moves to the new port register's logic.
  # The register behind a net, through buffers and inverters.
  proc register_behind {net} {
    for {set hop 0} {$hop < 4 && $net ne "NULL"} {incr hop} {
      lassign [driver_of $net] kind driver
      if {$kind ne "cell"} break
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name]} {
        return $inst
      }
      if {![regexp {^(BUF|INV|HB)} $master_name]} break
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }

  # A new port register takes the place of the register that drove the
  # port before, next to its pin.
  set port_places [dict create]
  set released {}
  foreach name $changed {
    set source [eco_net [dict get $new_endpoints $name]]
    if {[string match port:* $name]} {
      set bterm [$block findBTerm [string range $name 5 end]]
      set port_net [$bterm getNet]
      lassign [driver_of $port_net] kind driver
      set previous [register_behind $port_net]
      set present [register_behind $source]
      if {$previous ne "" && $present ne "" && [dict exists $new_flops [$present getName]]} {
        dict set port_places $present [list [$previous getLocation] [$previous getOrient]]
      }
      if {$kind eq "cell" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set iterm [[$driver getInst] findITerm A]
      } else {
        $bterm disconnect
        lappend released $port_net
        $bterm connect $source
        continue
      }
    } else {
      regexp {^(.*)/([^/]+)$} $name -> inst_name pin
      set iterm [[$block findInst $inst_name] findITerm $pin]
    }
    set old_net [$iterm getNet]
    if {$old_net eq $source} continue
    $iterm disconnect
    $iterm connect $source
    if {$old_net ne "NULL"} {
      lappend released $old_net
    }
  }

  # SWEEP
  # Gates left with no load go, back through their inputs: the old cones
  # and their repair buffers. Registers, macros and ports stay.
  proc has_load {net} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return 1
      }
    }
    return 0
  }
  # A destroyed net's handle stays valid in Tcl, so each is noted as it
  # goes and never touched again.
  set removed {}
  set destroyed [dict create]
  set queue $released
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $destroyed $net] || [has_load $net]} continue
    lassign [driver_of $net] kind driver
    if {$kind ne "cell"} {
      if {$kind eq "none" && [llength [$net getITerms]] == 0} {
        dict set destroyed $net 1
        odb::dbNet_destroy $net
      }
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [is_sequential [[$inst getMaster] getName]]} continue
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
        set dead 0
      }
    }
    if {!$dead} continue
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal]} {
        lappend outputs [$iterm getNet]
      } else {
        lappend queue [$iterm getNet]
      }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    foreach output $outputs {
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        dict set destroyed $output 1
        odb::dbNet_destroy $output
      }
    }
  }
  puts "ECO gates added: $new_gates, gates swept: [llength $removed]"
  foreach line $removed {
    puts "  swept $line"
  }

  # PLACEMENT OF NEW CELLS
  # Each new cell starts at the middle of the cells and ports it connects
  # to, in a few rounds for the gates that connect to other new cells.
  set new_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      lappend new_cells $inst
    }
  }
  proc connected_middle {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [$box xMin]
        incr sum_y [$box yMin]
        incr count
      }
    }
    if {$count == 0} {
      return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_cells {
      if {[dict exists $port_places $inst]} {
        lassign [dict get $port_places $inst] location orient
        $inst setLocation {*}$location
        $inst setOrient $orient
        $inst setPlacementStatus PLACED
        continue
      }
      set middle [connected_middle $inst]
      if {$middle eq {}} continue
      $inst setLocation {*}$middle
      $inst setPlacementStatus PLACED
    }
  }

  # CLOCK AND SCAN OF THE NEW REGISTERS
  # A new register takes the clock leaf of the nearest register of its
  # module on the same synthesized clock, and goes into the chain just
  # ahead of it. Both are on one leaf, so no lockup latch is needed. A
  # synchronizer's stages are never split.
  proc module_of {name} {
    return [join [lrange [split $name /] 0 end-1] /]
  }
  dict for {name flop} $new_flops {
    set synth_flop [$new_block findInst $name]
    set clock_net [[$synth_flop findITerm CLK] getNet]
    lassign [$flop getLocation] x y
    set nearest ""
    set best 0
    foreach iterm [$clock_net getITerms] {
      set other_name [[$iterm getInst] getName]
      if {$other_name eq $name || [module_of $other_name] ne [module_of $name]} continue
      if {[dict exists $new_flops $other_name] || [regexp {stage\d|retime} $other_name]} continue
      set other [$block findInst $other_name]
      if {$other eq "NULL" || ![string match SDFH* [[$other getMaster] getName]]} continue
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $other
        set best $distance
      }
    }
    if {$nearest eq ""} {
      error "no register of [module_of $name] shares the clock of $name"
    }
    [$flop findITerm CLK] connect [[$nearest findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
    set scan_net [[$nearest findITerm SI] getNet]
    [$nearest findITerm SI] disconnect
    [$flop findITerm SI] connect $scan_net
    [$nearest findITerm SI] connect [[$flop findITerm QN] getNet]
    puts "ECO register $name on [[[$nearest findITerm CLK] getNet] getName], in the chain ahead of [$nearest getName]"
  }
  global_connect
}

# REPAIR
# Repair may change only the new cells, the nets that reach them and the
# cells on those nets. Every other cell and net of Release 1.1 is set
# dont_touch. Old cells themselves cannot all be dont_touch, because the
# resizer then stops at the first buffer in front of such a load
# (RSZ-3006) instead of passing over it.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_ODB)
set start_block [[$start_db getChip] getBlock]
proc protect_unchanged {state} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    if {[$::start_block findInst [$inst getName]] ne "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched $net 1
      }
    }
  }
  set protected 0
  foreach net [$block getNets] {
    if {![dict exists $touched $net]} {
      $net setDoNotTouch $state
    }
  }
  foreach inst [$block getInsts] {
    if {[$::start_block findInst [$inst getName]] eq "NULL" || [[$inst getMaster] isBlock]} continue
    set free 0
    foreach iterm [$inst getITerms] {
      if {[dict exists $touched [$iterm getNet]]} {
        set free 1
        break
      }
    }
    if {!$free} {
      $inst setDoNotTouch $state
      incr protected
    }
  }
  if {$state} {
    puts "ECO repair: [dict size $touched] nets free, $protected cells dont_touch"
  }
}
if {$eco_step eq "func"} {
  # The new cells need legal places before the timer reads their wires.
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  if {![info exists ::env(SPEF_DIR)] || $::env(SPEF_DIR) eq ""} {
    estimate_parasitics -placement
  }
}
report_port_register edited

protect_unchanged 1
# Pin swaps, clones and buffer removal would rewire dont_touch nets, which
# odb refuses (ODB-0372) and which ends the session, so repair sizes and
# buffers only. A repair that still stops is reported, and the timing
# reports after it show what is left.
proc repair_step {args} {
  if {[catch {uplevel 1 $args} message]} {
    puts "ECO repair step stopped: [lindex $args 0]: $message"
  }
}
if {$eco_step eq "func"} {
  unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
  repair_step repair_design -slew_margin $eco_slew_margin -max_utilization 80
  set_case_analysis 0 [get_ports {scan_en test_mode scan_in[*]}]
  set si_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SI"]
  set_false_path -setup -to $si_pins
  repair_step repair_timing -setup -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -setup_margin $eco_setup_margin -max_utilization 80
  set lanes [get_cells -filter "ref_name == lta_lane" *]
  set_timing_derate -early -cell_delay 0.90 $lanes
  repair_step repair_hold -hold_margin $eco_hold_margin -max_utilization 80
} else {
  repair_step repair_hold -hold_margin $eco_shift_hold_margin -max_utilization 80
}
protect_unchanged 0

# PLACEMENT
# Cells of the session's start with their own master are locked, so
# only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
if {![info exists ::env(SPEF_DIR)] || $::env(SPEF_DIR) eq ""} {
  estimate_parasitics -placement
}
report_port_register repaired
report_worst_slack -max
report_worst_slack -min

# GLOBAL ROUTE
# Each net whose pins changed or moved loses its wire, and the global
# router gives it new guides.
set rerouted [lmap net [changed_nets $start_pins] {$net getName}]
foreach name $rerouted {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO nets to route in the $eco_step session: [llength $rerouted]"
set nets_file $eco_dir/6_1_eco_func.nets
if {$eco_step eq "func"} {
  if {$routed} {
    global_route -end_incremental -congestion_report_file $eco_dir/reports/6_1_eco_func_congestion.rpt
  }
  set file [open $nets_file w]
  puts $file $rerouted
  close $file
  write_db $eco_dir/6_1_eco_func.odb
  exit
}
if {!$routed} {
  error "the database has no detailed route to follow"
}
global_route -end_incremental -congestion_report_file $eco_dir/reports/6_final_congestion.rpt

# DETAILED ROUTE
# The detailed router routes again every net that has guides, wires or
# not, and the incremental global route leaves guides on all of them: a
# first run on the final top took 28 minutes for 90% of its first pass,
# with the violation counts of a full route. Only the nets to route keep
# their guides here, so every other net keeps its wires as they are.
# That first run also stopped on a pin without access (DRT-1231,
# u_formatter/hold_record[390]/SE, on an untouched net beside new
# cells), so the nets of every cell within a few rows of a new cell are
# routed again as well.
set file [open $nets_file]
set func_nets [read $file]
close $file
set dbu [$block getDbUnitsPerMicron]
set bin [expr {5 * $dbu}]
set margin [expr {int(1.08 * $dbu)}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[$start_block findInst [$inst getName]] eq "NULL" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend bins "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
}
set neighbours [dict create]
foreach inst [$block getInsts] {
  if {[$start_block findInst [$inst getName]] ne "NULL"} continue
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] - $margin}]
  set x_high [expr {[$box xMax] + $margin}]
  set y_low [expr {[$box yMin] - $margin}]
  set y_high [expr {[$box yMax] + $margin}]
  for {set x [expr {$x_low / $bin - 1}]} {$x <= $x_high / $bin} {incr x} {
    for {set y [expr {$y_low / $bin - 1}]} {$y <= $y_high / $bin} {incr y} {
      if {![dict exists $bins $x,$y]} continue
      foreach other [dict get $bins $x,$y] {
        set other_box [$other getBBox]
        if {[$other_box xMax] >= $x_low && [$other_box xMin] <= $x_high &&
            [$other_box yMax] >= $y_low && [$other_box yMin] <= $y_high} {
          dict set neighbours $other 1
        }
      }
    }
  }
}
set to_route [dict create]
foreach name [concat $func_nets $rerouted] {
  dict set to_route $name 1
}
foreach inst [dict keys $neighbours] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[dict exists $to_route [$net getName]]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set to_route [$net getName] 1
    lappend rerouted [$net getName]
  }
}
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {![dict exists $to_route [$net getName]] && [$net getWire] ne "NULL"} {
    $net clearGuides
    incr kept
  }
}
puts "ECO detailed route: [dict size $to_route] nets with guides ([dict size $neighbours] cells beside new ones), $kept nets keep their wires"

# A stop on a pin without access all the same takes up every signal wire
# and routes the top again from fresh guides, as the project's shift
# session does, because the Tcl error names no net to destroy.
if {[catch {detailed_route -output_drc $eco_dir/reports/6_final_drc.rpt -drc_report_iter_step 5 -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  puts "ECO detailed route stopped ($message), every net is routed again"
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
  }
  set_global_routing_layer_adjustment M2-$max_routing_layer $routing_adjustment
  global_route -congestion_iterations 50 -congestion_report_file $eco_dir/reports/6_final_congestion.rpt
  detailed_route -output_drc $eco_dir/reports/6_final_drc.rpt -drc_report_iter_step 5 -verbose 1
}
if {![design_is_routed]} {
  error "some nets are left unrouted"
}

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect

# NAMES
# As in the finish stage: a net named like an instance is renamed.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_out"
  }
}

# COUNTS
# Against Release 1.1's final database, fill and taps aside.
proc is_physical {master_name} {
  return [regexp {^(FILLER|TAPCELL|DECAP)} $master_name]
}
set added 0
set removed 0
set resized 0
set moved 0
foreach inst [$start_block getInsts] {
  if {[is_physical [[$inst getMaster] getName]]} continue
  set now [$block findInst [$inst getName]]
  if {$now eq "NULL"} {
    incr removed
    continue
  }
  if {[[$now getMaster] getName] ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[$now getLocation] ne [$inst getLocation] || [$now getOrient] ne [$inst getOrient]} {
    incr moved
  }
}
foreach inst [$block getInsts] {
  if {![is_physical [[$inst getMaster] getName]] && [$start_block findInst [$inst getName]] eq "NULL"} {
    incr added
  }
}
set routed_names [lsort -unique [concat $func_nets $rerouted]]
set routed_count 0
foreach name $routed_names {
  if {[$block findNet $name] ne "NULL"} {
    incr routed_count
  }
}
puts "ECO COUNTS cells added $added, removed $removed, resized $resized, moved $moved, nets rerouted $routed_count"

# OUTPUTS
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v
exec [file join [file dirname [info script]] stream_out.sh] $level $eco_dir >@ stdout 2>@ stderr

# TIMING ON EXTRACTED WIRES
extract_wires 6_final
report_port_register final
report_stage_timing
report_hold_cells
