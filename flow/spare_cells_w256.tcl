# Spare cell groups of sfg_w256

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare_cells: no cell $name in the libraries"
  }
  return $master
}

proc spare_bin_of {x y} {
  return [expr {$x / $::spare_bin}],[expr {$y / $::spare_bin}]
}

proc spare_bin_cells {key} {
  return [expr {[info exists ::spare_cells_in($key)] ? $::spare_cells_in($key) : 0}]
}

# Follow a clock net back through repeaters and clock gates to its port
proc spare_clock_port {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB\d|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Sites to avoid, with a margin: the macros, the channels between them and
# the keep-out's corner
set ::spare_margin [expr {round($::env(SFG_SPARE_CLEARANCE) * $dbu)}]
set margin $::spare_margin
set avoid {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend avoid [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend avoid [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set die [$block getDieArea]
lassign $::env(SFG_KEEPOUT) keepout_width keepout_height
lappend avoid [list [expr {[$die xMax] - round($keepout_width * $dbu) - $margin}] \
  [expr {[$die yMax] - round($keepout_height * $dbu) - $margin}] [$die xMax] [$die yMax]]
set ::spare_avoid $avoid
set core [$block getCoreArea]
set ::spare_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

proc site_allowed {x y} {
  lassign $::spare_core x0 y0 x1 y1
  set margin $::spare_margin
  if {$x < $x0 + $margin || $x > $x1 - $margin || $y < $y0 + $margin || $y > $y1 - $margin} {
    return 0
  }
  foreach box $::spare_avoid {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# Cells in square bins, to keep groups out of the densest spots
set ::spare_bin [expr {round($::env(SFG_SPARE_BIN) * $dbu)}]
array unset ::spare_cells_in
array unset ::spare_bin_taken
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key [spare_bin_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  incr ::spare_cells_in($key)
}

# Move a point over a macro to the nearest edge of that macro. Global
# placement leaves some registers over a macro, and legalization then takes
# them to its nearest edge, up to 20 um away.
set ::spare_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc off_macros {x y} {
  foreach box $::spare_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set edges [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
      break
    }
  }
  return [list $x $y]
}

# Registers at their placed centres, moved off the macros, by unit and by clock
set registers [dict create]
set clock_registers [dict create]
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set unit [lindex [split [$inst getName] .] 0]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [off_macros $x $y] edge_x edge_y
  if {$edge_x != $x || $edge_y != $y} {
    incr moved
    set x $edge_x
    set y $edge_y
  }
  set clock [spare_clock_port [[$inst findITerm CLK] getNet]]
  dict lappend registers $unit [list $x $y $clock]
  if {$clock ne ""} {
    dict lappend clock_registers $clock [list $x $y $unit]
  }
}
puts "spare_cells: $moved registers over a macro counted at its nearest edge"

proc spare_rank_less {first second} {
  foreach a $first b $second {
    if {$a != $b} {
      return [expr {$a < $b}]
    }
  }
  return 0
}

# Index of the site nearest a point
proc spare_nearest {point sites} {
  set best 0
  set best_distance inf
  set index 0
  foreach site $sites {
    set distance [expr {double([lindex $point 0] - [lindex $site 0]) ** 2 + double([lindex $point 1] - [lindex $site 1]) ** 2}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Cover the registers of one clock with groups whose flop is on that clock.
# Each new group goes to the candidate site that brings the most registers
# not yet within reach into reach, until none is left. The gain is first
# counted by bin, and the twenty best sites by that count are then counted
# register by register.
proc cover_clock {points reach candidates} {
  set bin $::spare_bin
  set window [expr {int(ceil(double($reach) / $bin))}]
  set uncovered $points
  set sites {}
  while {[llength $uncovered] > 0} {
    array unset in_bin
    foreach point $uncovered {
      lappend in_bin([expr {[lindex $point 0] / $bin}],[expr {[lindex $point 1] / $bin}]) $point
    }

    # Rank the free sites by the registers in the bins within reach
    set ranked {}
    dict for {key candidate} $candidates {
      if {[info exists ::spare_bin_taken($key)]} {
        continue
      }
      lassign $candidate x y unit
      lassign [split $key ,] bx by
      set gain 0
      set near_bins {}
      for {set dx -$window} {$dx <= $window} {incr dx} {
        for {set dy -$window} {$dy <= $window} {incr dy} {
          set other [expr {$bx + $dx}],[expr {$by + $dy}]
          if {![info exists in_bin($other)]} {
            continue
          }
          lappend near_bins $other
          set cx [expr {($bx + $dx + 0.5) * $bin}]
          set cy [expr {($by + $dy + 0.5) * $bin}]
          if {hypot($cx - $x, $cy - $y) <= $reach} {
            incr gain [llength $in_bin($other)]
          }
        }
      }
      lappend ranked [list $gain [spare_bin_cells $key] $x $y $unit $near_bins]
    }
    if {[llength $ranked] == 0} {
      error "spare_cells: no free site left to cover [llength $uncovered] registers"
    }
    set ranked [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $ranked]]

    # Count the best of them exactly
    set best ""
    set best_rank ""
    foreach entry [lrange $ranked 0 19] {
      lassign $entry estimate cells x y unit near_bins
      set gain 0
      foreach other $near_bins {
        foreach point $in_bin($other) {
          if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach} {
            incr gain
          }
        }
      }
      set rank [list [expr {-$gain}] $cells]
      if {$best eq "" || [spare_rank_less $rank $best_rank]} {
        set best [list $x $y $unit]
        set best_rank $rank
      }
    }

    # A register that no ranked site reaches takes the free site nearest it.
    # Global placement can leave a register over a macro, so one out of
    # reach is reported and not refused; legalization moves it.
    if {[lindex $best_rank 0] == 0} {
      lassign [lindex $uncovered 0] px py
      set nearest inf
      foreach entry $ranked {
        lassign $entry estimate cells x y unit
        set distance [expr {hypot($x - $px, $y - $py)}]
        if {$distance < $nearest} {
          set nearest $distance
          set best [list $x $y $unit]
        }
      }
      if {$nearest > $reach} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        puts [format "Warning: spare_cells: the register at (%.1f, %.1f) is %.1f um from the nearest free site" \
          [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] [expr {$nearest / $dbu}]]
        set uncovered [lrange $uncovered 1 end]
        continue
      }
    }

    lassign $best sx sy
    set left {}
    foreach point $uncovered {
      if {hypot([lindex $point 0] - $sx, [lindex $point 1] - $sy) > $reach} {
        lappend left $point
      }
    }
    set uncovered $left
    set ::spare_bin_taken([spare_bin_of $sx $sy]) 1
    lappend sites $best
  }
  return $sites
}

# Cluster a unit's registers round its groups: the sites that covering gave
# the unit stay fixed, the others start from registers spread along the
# unit's longer extent, and each moves to its cluster's mean. Each moving
# group then takes the allowed register near that mean with the fewest
# cells in its bin, one group to a bin.
proc choose_sites {points fixed count candidates} {
  if {$count == 0} {
    return $fixed
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lrange [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]] 0 1]
  }
  set moving [llength $fixed]
  for {set round 0} {$round < 30} {incr round} {
    set all [concat $fixed $centres]
    set members [lrepeat [llength $all] {}]
    foreach point $points {
      lset members [spare_nearest $point $all] end+1 $point
    }
    set moved {}
    foreach centre $centres group [lrange $members $moving end] {
      if {[llength $group] == 0} {
        lappend moved $centre
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach point $group {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      lappend moved [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }

  set seek [expr {$::env(SFG_SPARE_SEEK) * $::spare_bin / $::env(SFG_SPARE_BIN)}]
  set sites $fixed
  foreach centre $centres group [lrange $members $moving end] {
    set site ""
    set site_rank ""
    foreach point [expr {[llength $group] > 0 ? $group : $points}] {
      lassign $point x y
      if {![site_allowed $x $y]} {
        continue
      }
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      set key [spare_bin_of $x $y]
      set free [expr {![info exists ::spare_bin_taken($key)]}]
      set near [expr {$distance <= $seek && $free}]
      set rank [list [expr {!$free}] [expr {!$near}] [expr {$near ? [spare_bin_cells $key] : 0}] $distance]
      if {$site eq "" || [spare_rank_less $rank $site_rank]} {
        set site [list $x $y]
        set site_rank $rank
      }
    }
    # A unit whose registers all stand beside the macros takes the nearest
    # free site of another unit's register
    if {$site eq ""} {
      set nearest inf
      dict for {key candidate} $candidates {
        lassign $candidate x y
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {![info exists ::spare_bin_taken($key)] && $distance < $nearest} {
          set nearest $distance
          set site [list $x $y]
        }
      }
    }
    if {$site eq ""} {
      error "spare_cells: a group has no register site outside the macros and keep-out"
    }
    set ::spare_bin_taken([spare_bin_of {*}$site]) 1
    lappend sites $site
  }
  return $sites
}

# Read the groups of each unit
# Aim inside the reach, since legalization and the placement repair still
# move registers after the groups are placed
set reach [expr {round(($::env(SFG_SPARE_REACH) - $::env(SFG_SPARE_REACH_MARGIN)) * $dbu)}]
set unit_counts [dict create]
set total 0
foreach {unit count} $::env(SFG_SPARE_GROUPS) {
  dict set unit_counts $unit $count
  incr total $count
}

# Candidate sites, one in each bin: the allowed register of any clock nearest the bin's centre
set candidates [dict create]
dict for {unit points} $registers {
  foreach point $points {
    lassign $point x y
    if {![site_allowed $x $y]} {
      continue
    }
    set bx [expr {$x / $::spare_bin}]
    set by [expr {$y / $::spare_bin}]
    set offset [expr {hypot($x - ($bx + 0.5) * $::spare_bin, $y - ($by + 0.5) * $::spare_bin)}]
    if {![dict exists $candidates $bx,$by] || $offset < [lindex [dict get $candidates $bx,$by] 3]} {
      dict set candidates $bx,$by [list $x $y $unit $offset]
    }
  }
}

# Cover every clock first, smallest clocks first, and give each group to the
# unit of the register at its site
set covering [dict create]
set covering_count 0
set clock_sizes {}
dict for {clock points} $clock_registers {
  lappend clock_sizes [list [llength $points] $clock]
}
foreach entry [lsort -integer -index 0 $clock_sizes] {
  set clock [lindex $entry 1]
  set points [dict get $clock_registers $clock]
  set sites [cover_clock $points $reach $candidates]
  foreach site $sites {
    lassign $site sx sy unit
    if {![dict exists $unit_counts $unit]} {
      # Name a group at a register of an ungrouped unit after the nearest grouped unit
      set best inf
      dict for {name count} $unit_counts {
        foreach point [dict get $registers $name] {
          set distance [expr {hypot([lindex $point 0] - $sx, [lindex $point 1] - $sy)}]
          if {$distance < $best} {
            set best $distance
            set unit $name
          }
        }
      }
    }
    dict lappend covering $unit [list $sx $sy $clock]
    incr covering_count
  }
  puts [format "spare_cells: %d groups bring every %s register within %.1f um of a %s spare flop" \
    [llength $sites] $clock [expr {$reach / double($dbu)}] $clock]
}
if {$covering_count > $total} {
  error "spare_cells: covering takes $covering_count groups, more than the $total in all"
}

# Share the other groups among the units: each keeps its count less the
# groups that covering gave it, and the difference to the total goes to or
# comes from the units with the most or fewest registers a group
set extra [dict create]
set assigned $covering_count
dict for {unit count} $unit_counts {
  set given [expr {[dict exists $covering $unit] ? [llength [dict get $covering $unit]] : 0}]
  dict set extra $unit [expr {max(0, $count - $given)}]
  incr assigned [dict get $extra $unit]
}
proc registers_a_group {unit extra covering registers} {
  set groups [expr {[dict get $extra $unit] + ([dict exists $covering $unit] ? [llength [dict get $covering $unit]] : 0)}]
  expr {double([llength [dict get $registers $unit]]) / max($groups, 1)}
}
while {$assigned != $total} {
  set pick ""
  dict for {unit count} $extra {
    if {$assigned > $total && $count == 0} {
      continue
    }
    set load [registers_a_group $unit $extra $covering $registers]
    if {$pick eq "" || ($assigned < $total ? $load > $pick_load : $load < $pick_load)} {
      set pick $unit
      set pick_load $load
    }
  }
  dict incr extra $pick [expr {$assigned < $total ? 1 : -1}]
  incr assigned [expr {$assigned < $total ? 1 : -1}]
}

# Group kinds: one tie-low cell drives every input, a tie-high cell is
# left for a change that needs a 1, and outputs stay open
set tie_low [spare_master $::env(SFG_SPARE_TIE_LOW)]
set tie_high [spare_master $::env(SFG_SPARE_TIE_HIGH)]
set flop_master [spare_master $::env(SFG_SPARE_FLOP)]
set kinds {}
foreach {kind name count} $::env(SFG_SPARE_KINDS) {
  lappend kinds $kind [spare_master $name] $count
}

proc create_group {prefix sx sy clock kinds tie_low tie_high flop_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_net [[$block findBTerm $clock] getNet]
  set cells [list [list tielo $tie_low] [list tiehi $tie_high] [list flop $flop_master]]
  foreach {kind master kind_count} $kinds {
    for {set copy 0} {$copy < $kind_count} {incr copy} {
      lappend cells [list ${kind}_$copy $master]
    }
  }
  set width 0
  foreach cell $cells {
    incr width [[lindex $cell 1] getWidth]
  }

  # Create the cells in rows half the group's width long, from the site up
  set x [expr {$sx - $width / 4}]
  set row_height [[lindex [lindex $cells 0] 1] getHeight]
  set y $sy
  set low_net [odb::dbNet_create $block ${prefix}_low]
  $low_net setSigType SIGNAL
  set area 0.0
  foreach cell $cells {
    lassign $cell kind master
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    if {$x > $sx + $width / 4} {
      set x [expr {$sx - $width / 4}]
      set y [expr {$y + $row_height}]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} {
        continue
      }
      set iterm [$inst findITerm [$mterm getName]]
      if {$kind eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $low_net
      } elseif {$kind eq "flop" && [$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $low_net
      }
    }
    # The tree builder stops at a flop with dont_touch, so only gates and ties get it
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  $low_net setDoNotTouch 1
  return [list [llength $cells] $area]
}

# Place each unit's groups and create them
set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report "group unit clock x_um y_um registers reach_um"
set created 0
set groups 0
set area 0
dict for {unit count} $unit_counts {
  set points [dict get $registers $unit]
  set fixed {}
  set fixed_clocks {}
  if {[dict exists $covering $unit]} {
    foreach site [dict get $covering $unit] {
      lappend fixed [lrange $site 0 1]
      lappend fixed_clocks [lindex $site 2]
    }
  }
  set sites [choose_sites $points $fixed [dict get $extra $unit] $candidates]
  set members [lrepeat [llength $sites] {}]
  foreach point $points {
    lset members [spare_nearest $point $sites] end+1 $point
  }
  set short [regsub {^u_} $unit ""]
  set unit_reach 0
  for {set index 0} {$index < [llength $sites]} {incr index} {
    lassign [lindex $sites $index] sx sy
    set group [lindex $members $index]

    # A covering group keeps its clock, any other takes its registers' most used clock
    set reach_group 0
    set votes [dict create]
    foreach point $group {
      lassign $point x y clock
      if {$clock ne ""} {
        dict incr votes $clock
      }
      set reach_group [expr {max($reach_group, hypot($x - $sx, $y - $sy))}]
    }
    if {$index < [llength $fixed_clocks]} {
      set clock [lindex $fixed_clocks $index]
    } else {
      set clock ""
      set most 0
      foreach {name votes_for} $votes {
        if {$votes_for > $most} {
          set clock $name
          set most $votes_for
        }
      }
    }
    if {$clock eq ""} {
      error "spare_cells: no clock found for group $index of $unit"
    }
    set unit_reach [expr {max($unit_reach, $reach_group)}]

    set prefix "spare_${short}_$index"
    lassign [create_group $prefix $sx $sy $clock $kinds $tie_low $tie_high $flop_master] cells cell_area
    incr created $cells
    set area [expr {$area + $cell_area}]
    incr groups
    puts $report [format "%s %s %s %.2f %.2f %d %.1f" $prefix $unit $clock \
      [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}] [llength $group] [expr {$reach_group / $dbu}]]
  }
  puts [format "spare_cells: %s has %d groups, %d of them covering, every register within %.1f um of its own group" \
    $unit [llength $sites] [llength $fixed] [expr {$unit_reach / $dbu}]]
}

# Distance from each register to the nearest spare flop of its own clock
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match "spare_*_flop" [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend flops [spare_clock_port [[$inst findITerm CLK] getNet]] \
      [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
dict for {clock points} $clock_registers {
  set worst 0
  set worst_unit ""
  foreach point $points {
    lassign $point x y unit
    set nearest inf
    foreach site [dict get $flops $clock] {
      set nearest [expr {min($nearest, hypot($x - [lindex $site 0], $y - [lindex $site 1]))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_unit $unit
    }
  }
  puts $report [format "flop_reach %s %.1f %s" $clock [expr {$worst / $dbu}] $worst_unit]
  puts [format "spare_cells: every %s register within %.1f um of a %s spare flop (farthest in %s), %d flops" \
    $clock [expr {$worst / $dbu}] $clock $worst_unit [llength [dict get $flops $clock]]]
}
close $report
puts [format "spare_cells: %d groups, %d cells, %.2f um2" $groups $created $area]
