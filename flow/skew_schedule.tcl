# Skew schedule on the built tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

proc output_iterm_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Arrival of the rising clock edge at a pin, at the slow corner
proc pin_arrival {name} {
  get_property [get_pins $name] arrival_max_rise
}

proc group_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  expr {$sum / [llength $pins]}
}

# Mean arrival at the register clock pins of a clock, the scheduled macros left out
set ::scheduled_masters [lsort -unique [lmap scheduled $::env(SFG_SCHEDULED_PINS) { lindex [split $scheduled /] 0 }]]
proc mean_register_arrival {clock} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    if {[get_property [get_property $pin instance] ref_name] in $::scheduled_masters} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$sum / $count}
}

# Collect the buffers of a tree that no clock gate lies ahead of
proc tree_buffers {port} {
  set block [ord::get_db_block]
  set buffers {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]
          && ![string match sched_* [$inst getName]]} {
        lappend buffers $inst
        lappend pending [[output_iterm_of $inst] getNet]
      }
    }
  }
  return $buffers
}

proc create_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach supply {VDD VSS} {
    set iterm [$inst findITerm $supply]
    if {$iterm ne "NULL"} {
      $iterm connect [$block findNet $supply]
    }
  }
  return $inst
}

# Split a trunk by repeaters, since the Elmore delay of a bare M5 wire grows
# with the square of its length
proc trunk_repeaters {distance spacing} {
  expr {int($distance / $spacing)}
}

proc trunk_delay {distance spacing} {
  set repeaters [trunk_repeaters $distance $spacing]
  set segment [expr {$distance / ($repeaters + 1)}]
  expr {($repeaters + 1) * 1.6e-3 * $segment * $segment + 20.0 * $repeaters}
}

# Rank the tree buffers within reach of a group. A tap is a buffer placed
# beside the chosen one, on the same input net, so the tree sees one more
# input pin and no new wire. The arrival is estimated from that input, the
# trunk, and the delay of the tap and group buffer, which the trials measure.
proc rank_taps {clock x y target reach spacing overhead} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ranking {}
  foreach buffer [tree_buffers $clock] {
    lassign [[$buffer findITerm A] getAvgXY] found buffer_x buffer_y
    set distance [expr {(abs($buffer_x - $x) + abs($buffer_y - $y)) / double($dbu)}]
    if {$distance > $reach} {
      continue
    }
    set estimate [expr {[pin_arrival "[$buffer getName]/A"] + $overhead + [trunk_delay $distance $spacing]}]
    lappend ranking [list $buffer [expr {abs($estimate - $target)}] $distance]
  }
  lsort -real -index 1 $ranking
}

# Put the tap beside a tree buffer, on that buffer's input net, and build the
# trunk from there to the group buffer with repeaters evenly along it
proc build_trunk {group buffer distance spacing} {
  set block [ord::get_db_block]
  set tap [$block findInst sched_${group}_tap]
  set group_buffer [$block findInst sched_${group}_buf]
  set tap_input [$tap findITerm A]
  $tap_input disconnect
  $tap_input connect [[$buffer findITerm A] getNet]
  lassign [$buffer getLocation] tap_x tap_y
  $tap setLocation $tap_x $tap_y

  foreach inst [$block getInsts] {
    if {[string match sched_${group}_repeater* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match sched_${group}_segment* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }

  [$group_buffer findITerm A] disconnect
  lassign [$group_buffer getLocation] group_x group_y
  set repeaters [trunk_repeaters $distance $spacing]
  set net [$block findNet sched_${group}_trunk]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set share [expr {double($index) / ($repeaters + 1)}]
    set x [expr {round($tap_x + $share * ($group_x - $tap_x))}]
    set y [expr {round($tap_y + $share * ($group_y - $tap_y))}]
    set repeater [create_buffer sched_${group}_repeater$index BUFx12f_ASAP7_75t_L $x $y]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block sched_${group}_segment$index]
    $net setSigType CLOCK
    [output_iterm_of $repeater] connect $net
  }
  [$group_buffer findITerm A] connect $net
}

# Group the macro clock pins: line-store pairs across their channel, ping-pong pairs by clock
set groups [dict create]
foreach entry $::sfg_macro_clock_pins {
  lassign $entry inst_name term clock
  if {[regexp {^u_ls(\d)[./]u_ram(\d)[./]u_macro$} $inst_name -> store word]} {
    set group "ls${store}_pair[expr {$word / 2}]"
  } elseif {[regexp {^u_readout[./]u_pp(\d)[./]u_macro$} $inst_name -> index]} {
    set group "pp_${term}_pair[expr {$index / 2}]"
  } else {
    error "skew_schedule: no group for $inst_name/$term"
  }
  dict lappend groups $group [list $inst_name $term $clock]
}

# Give each group a buffer at the centre of its clock pins, fed by a tap
set tap_master BUFx12_ASAP7_75t_L
set group_masters {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set means [dict create]
foreach entry $::sfg_macro_clock_pins {
  set clock [lindex $entry 2]
  if {![dict exists $means $clock]} {
    dict set means $clock [mean_register_arrival $clock]
  }
}
set places [dict create]
foreach group [lsort [dict keys $groups]] {
  set members [dict get $groups $group]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member inst_name term
    set box [[[$block findInst $inst_name] findITerm $term] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  dict set places $group [list $x $y]

  set group_net [odb::dbNet_create $block sched_${group}]
  $group_net setSigType CLOCK
  set group_buffer [create_buffer sched_${group}_buf [lindex $group_masters 0] $x $y]
  [output_iterm_of $group_buffer] connect $group_net
  foreach member $members {
    lassign $member inst_name term
    [[$block findInst $inst_name] findITerm $term] connect $group_net
  }

  set trunk_net [odb::dbNet_create $block sched_${group}_trunk]
  $trunk_net setSigType CLOCK
  set tap [create_buffer sched_${group}_tap $tap_master $x $y]
  [output_iterm_of $tap] connect $trunk_net
  [$group_buffer findITerm A] connect $trunk_net
}

# Join each group at the tree buffer whose arrival gives the advance. The
# best ranked taps are tried with each size of group buffer, and the pair
# nearest the target is kept. The taps load the tree a little, so a second
# round aims again at the register mean that the first one left.
set advance $::env(SFG_MACRO_ADVANCE)
set reach $::env(SFG_SCHEDULE_REACH)
set spacing 100.0
set overhead 60.0
foreach round {1 2} {
  foreach group [lsort [dict keys $groups]] {
    set members [dict get $groups $group]
    set clock [lindex $members 0 2]
    set pins [lmap member $members { format %s/%s [lindex $member 0] [lindex $member 1] }]
    set target [expr {[mean_register_arrival $clock] - $advance}]
    if {$round == 2 && abs([group_arrival $pins] - $target) < 5.0} {
      continue
    }
    lassign [dict get $places $group] x y
    set group_buffer [$block findInst sched_${group}_buf]

    set ranking [rank_taps $clock $x $y $target $reach $spacing $overhead]
    if {[llength $ranking] == 0} {
      error "skew_schedule: no tree buffer within reach of $group"
    }
    set best ""
    set best_error ""
    foreach candidate [lrange $ranking 0 11] {
      lassign $candidate buffer estimate distance
      build_trunk $group $buffer $distance $spacing
      foreach master_name $group_masters {
        $group_buffer swapMaster [[ord::get_db] findMaster $master_name]
        estimate_parasitics -placement
        set arrival [group_arrival $pins]
        set error [expr {abs($arrival - $target)}]
        if {$best_error eq "" || $error < $best_error} {
          set best_error $error
          set best [list $buffer $master_name $distance]
        }
      }
      set measured [expr {$arrival - [pin_arrival "[$buffer getName]/A"] - [trunk_delay $distance $spacing]}]
      set overhead [expr {0.8 * $overhead + 0.2 * $measured}]
    }
    lassign $best buffer master_name distance
    build_trunk $group $buffer $distance $spacing
    $group_buffer swapMaster [[ord::get_db] findMaster $master_name]
    estimate_parasitics -placement
    puts [format "skew_schedule: round %d, %s tapped at %s through %s, arrival %.1f ps, target %.1f ps" \
      $round $group [$buffer getName] $master_name [group_arrival $pins] $target]
  }
}

# Keep the taps and group buffers through timing repair, and report the groups against the final means
foreach inst [$block getInsts] {
  if {[string match sched_* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}
foreach group [lsort [dict keys $groups]] {
  set members [dict get $groups $group]
  set clock [lindex $members 0 2]
  set pins [lmap member $members { format %s/%s [lindex $member 0] [lindex $member 1] }]
  puts [format "skew_schedule: %s on %s, advance %.1f ps at the slow corner" $group $clock \
    [expr {[mean_register_arrival $clock] - [group_arrival $pins]}]]
}
foreach clock [dict keys $means] {
  puts [format "skew_schedule: %s register mean %.1f ps before joining, %.1f ps after" $clock \
    [dict get $means $clock] [mean_register_arrival $clock]]
}
