# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB\d|CKINV)} [master_of $inst]]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [master_of $inst]]
}

# Follow a clock net back through repeaters and clock gates to its port
proc clock_port {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [output_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [master_of $inst]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[lindex [input_iterms $inst] 0] getNet]
    } else {
      return ""
    }
  }
}

# The flop that drives a data net, through repeaters
proc source_flop {net} {
  while {$net ne "NULL"} {
    set driver [output_iterm $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return $inst
    }
    if {![is_repeater $inst]} {
      return ""
    }
    set net [[lindex [input_iterms $inst] 0] getNet]
  }
  return ""
}

# Remove tie cells and repeaters left driving nothing
proc remove_dead_drivers {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set removed 0
  set driver [output_iterm $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[regexp {^TIE} [master_of $inst]] || [is_repeater $inst]} {
      set upstream {}
      foreach iterm [input_iterms $inst] {
        lappend upstream [$iterm getNet]
      }
      odb::dbInst_destroy $inst
      incr removed
      foreach upstream_net $upstream {
        incr removed [remove_dead_drivers $upstream_net]
      }
    }
  }
  odb::dbNet_destroy $net
  return $removed
}

# Hilbert curve index of a point on a 2^order grid, for compact chain pieces
proc hilbert_index {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Read the data synchronizer instances that the RTL holds
set sync_patterns {}
set sync_list [open $::env(SFG_SYNC_INSTANCES)]
foreach line [split [read $sync_list] "\n"] {
  if {[lindex $line 0] eq "sync_2ff"} {
    lappend sync_patterns "[string map {\[ \\\[ \] \\\]} [lindex $line 1]].*"
  }
}
close $sync_list

proc sync_instance_of {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return $pattern
    }
  }
  return ""
}

# Sort the scan flops by clock, and find the first stages of synchronizers: flops
# fed from another clock, and flops of a sync_2ff fed from outside it
set die [$block getDieArea]
set die_width [$die dx]
set die_height [$die dy]
set flops_by_clock [dict create]
set first_stage [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [master_of $inst]]} {
    lappend scan_flops $inst
  }
}
# A flop behind a clock gate takes the curve position of the first flop of
# its gate, so that the flops of one gate follow each other in a chain. Shift
# paths then cross between the branches of the tree only at a gate's ends,
# and not at every step, which would need a hold buffer for each crossing.
set gate_anchor [dict create]
set flop_entries {}
foreach inst $scan_flops {
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [clock_port $clock_net]
  if {$clock eq ""} {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set key [hilbert_index 10 [expr {int(1023.0 * $x / $die_width)}] [expr {int(1023.0 * $y / $die_height)}]]
  set gate ""
  set driver [output_iterm $clock_net]
  if {$driver ne "" && [regexp {^ICG} [master_of [$driver getInst]]]} {
    set gate [[$driver getInst] getName]
    if {![dict exists $gate_anchor $gate] || $key < [dict get $gate_anchor $gate]} {
      dict set gate_anchor $gate $key
    }
  }
  lappend flop_entries [list $clock $gate $key $inst]
}
foreach entry $flop_entries {
  lassign $entry clock gate key inst
  set anchor [expr {$gate eq "" ? $key : [dict get $gate_anchor $gate]}]
  # anchor, then the gate's name to keep two gates with one anchor apart, then the flop's own position
  dict lappend flops_by_clock $clock [list [format "%08d %s %08d" $anchor $gate $key] $inst]
}
puts "scan_stitch: [dict size $gate_anchor] clock gates keep their flops together in the chains"
foreach inst $scan_flops {
  set source [source_flop [[$inst findITerm D] getNet]]
  set sync [sync_instance_of [$inst getName] $sync_patterns]
  if {$sync ne "" && ($source eq "" || ![string match $sync [$source getName]])} {
    dict set first_stage [$inst getName] 1
  } elseif {$source ne ""} {
    set own_clock [clock_port [[$inst findITerm CLK] getNet]]
    set source_clock [clock_port [[$source findITerm CLK] getNet]]
    if {$source_clock ne $own_clock} {
      dict set first_stage [$inst getName] 1
    }
  }
}
puts "scan_stitch: [llength $scan_flops] scan flops, [dict size $first_stage] synchronizer first stages"

# Cut each clock's flops, in curve order, into its share of the chains
set chains {}
foreach {clock count} $::env(SFG_SCAN_CHAINS) {
  if {![dict exists $flops_by_clock $clock]} {
    error "scan_stitch: no scan flops on $clock"
  }
  set ordered {}
  foreach entry [lsort -index 0 [dict get $flops_by_clock $clock]] {
    lappend ordered [lindex $entry 1]
  }
  dict unset flops_by_clock $clock
  set total [llength $ordered]
  for {set piece 0} {$piece < $count} {incr piece} {
    set first [expr {$piece * $total / $count}]
    set last [expr {($piece + 1) * $total / $count - 1}]
    lappend chains [list $clock [lrange $ordered $first $last]]
  }
}
if {[dict size $flops_by_clock] > 0} {
  error "scan_stitch: scan flops on clocks without chains: [dict keys $flops_by_clock]"
}

# Falling-edge flops shift first. No chain ends on a synchronizer's first stage.
proc chain_order {flops first_stage} {
  set falling {}
  set rising {}
  foreach inst $flops {
    if {[regexp {^SDFL} [master_of $inst]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set flops [concat $falling $rising]
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stage [[lindex $flops $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan_stitch: a chain holds only synchronizer first stages"
  }
  set tail [lindex $flops $index]
  return [concat [lreplace $flops $index $index] [list $tail]]
}

# Wire the scan enable of every scan flop and clock gate
set scan_en_net [[$block findBTerm scan_en] getNet]
set clock_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [master_of $inst]]} {
    lappend clock_gates $inst
  }
}
foreach inst $scan_flops {
  [$inst findITerm SE] connect $scan_en_net
}
set removed 0
foreach inst $clock_gates {
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net ne $scan_en_net} {
    $test_enable disconnect
    $test_enable connect $scan_en_net
    if {$old_net ne "NULL"} {
      incr removed [remove_dead_drivers $old_net]
    }
  }
}
puts "scan_stitch: scan_en on [llength $scan_flops] scan flops and [llength $clock_gates] clock gates"

# Stitch: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain_id 0
foreach chain $chains {
  lassign $chain clock flops
  set flops [chain_order $flops $first_stage]
  set net [[$block findBTerm "scan_in\[$chain_id\]"] getNet]
  set position 0
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain_id}_$position"]
      $output connect $net
    }
    puts $report "$chain_id $clock [$inst getName]"
    incr position
  }

  # Take scan_out off its tie and drive it from the chain's last flop
  set port_net [[$block findBTerm "scan_out\[$chain_id\]"] getNet]
  set driver [output_iterm $port_net]
  if {$driver ne "" && [is_repeater [$driver getInst]] && [regexp {^BUF} [master_of [$driver getInst]]]} {
    set input [lindex [input_iterms [$driver getInst]] 0]
    set old_net [$input getNet]
    $input disconnect
    $input connect $net
    incr removed [remove_dead_drivers $old_net]
  } else {
    if {$driver ne ""} {
      set old_inst [$driver getInst]
      $driver disconnect
      if {[regexp {^TIE} [master_of $old_inst]]} {
        odb::dbInst_destroy $old_inst
        incr removed
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out${chain_id}_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [[lindex $flops end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "scan_stitch: chain $chain_id on $clock, [llength $flops] flops"
  incr chain_id
}
close $report
puts "scan_stitch: $chain_id chains stitched, $removed tie and buffer cells removed"
