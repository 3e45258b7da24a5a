# Spare cell groups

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

# Sites to avoid, with a margin: the macros, the channels between them, which
# carry soft placement blockages and whose tracks the macro buses need, and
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

# Registers of each unit, at their placed centres
set registers [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set unit [lindex [split [$inst getName] .] 0]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend registers $unit [list $x $y [spare_clock_port [[$inst findITerm CLK] getNet]]]
}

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

# Cluster a unit's registers into its groups: start from registers spread
# along the unit's longer extent, move each centre to its cluster's mean, and
# put each group on the allowed register nearest that mean
proc choose_sites {points count} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lrange [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]] 0 1]
  }
  for {set round 0} {$round < 30} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      set best [spare_nearest $point $centres]
      lset members $best end+1 $point
    }
    set moved {}
    foreach centre $centres group $members {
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

  # Take the register with the fewest cells in its bin among those near the
  # mean, one group to a bin, or else the allowed register nearest the mean
  set seek [expr {$::env(SFG_SPARE_SEEK) * $::spare_bin / $::env(SFG_SPARE_BIN)}]
  set sites {}
  foreach centre $centres group $members {
    set site ""
    set site_rank ""
    foreach point $group {
      lassign $point x y
      if {![site_allowed $x $y]} {
        continue
      }
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      set key [spare_bin_of $x $y]
      set near [expr {$distance <= $seek && ![info exists ::spare_bin_taken($key)]}]
      set rank [list [expr {!$near}] [expr {$near ? [spare_bin_cells $key] : 0}] $distance]
      if {$site eq "" || [spare_rank_less $rank $site_rank]} {
        set site [list $x $y]
        set site_rank $rank
      }
    }
    if {$site eq ""} {
      error "spare_cells: a group has no register site outside the macros and keep-out"
    }
    set ::spare_bin_taken([spare_bin_of {*}$site]) 1
    lappend sites $site
  }

  # Give each register to its nearest site
  set members [lrepeat $count {}]
  foreach point $points {
    lset members [spare_nearest $point $sites] end+1 $point
  }
  return [list $sites $members]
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

set report [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $report "group unit clock x_um y_um registers reach_um"
set created 0
set groups 0
set area 0
foreach {unit count} $::env(SFG_SPARE_GROUPS) {
  if {![dict exists $registers $unit]} {
    error "spare_cells: no registers in $unit"
  }
  set points [dict get $registers $unit]
  lassign [choose_sites $points $count] sites members
  set short [regsub {^u_} $unit ""]
  set unit_reach 0
  for {set index 0} {$index < $count} {incr index} {
    set group [lindex $members $index]
    if {[llength $group] == 0} {
      error "spare_cells: group $index of $unit has no registers"
    }

    lassign [lindex $sites $index] sx sy

    # Take the clock that most of the group's registers use
    set votes [dict create]
    set reach 0
    foreach point $group {
      lassign $point x y clock
      if {$clock ne ""} {
        dict incr votes $clock
      }
      set reach [expr {max($reach, hypot($x - $sx, $y - $sy))}]
    }
    set clock ""
    set most 0
    foreach {name votes_for} $votes {
      if {$votes_for > $most} {
        set clock $name
        set most $votes_for
      }
    }
    if {$clock eq ""} {
      error "spare_cells: no clock found for group $index of $unit"
    }
    set clock_net [[$block findBTerm $clock] getNet]
    set unit_reach [expr {max($unit_reach, $reach)}]

    # Create the cells in rows half the group's width long, from the site up
    set prefix "spare_${short}_$index"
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
    set x [expr {$sx - $width / 4}]
    set row_height [[lindex [lindex $cells 0] 1] getHeight]
    set y $sy
    set low_net [odb::dbNet_create $block ${prefix}_low]
    $low_net setSigType SIGNAL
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
      incr created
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
    incr groups
    puts $report [format "%s %s %s %.2f %.2f %d %.1f" $prefix $unit $clock \
      [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}] [llength $group] [expr {$reach / $dbu}]]
  }
  puts "spare_cells: $unit has $count groups, every register within [format %.1f [expr {$unit_reach / $dbu}]] um of its own group"
}

# Distance from each unit's registers to the nearest group of any unit
set all_sites {}
foreach inst [$block getInsts] {
  if {[string match "spare_*_tielo" [$inst getName]]} {
    lappend all_sites [$inst getLocation]
  }
}
foreach unit [lsort [dict keys $registers]] {
  set reach 0
  foreach point [dict get $registers $unit] {
    lassign $point x y
    set nearest inf
    foreach site $all_sites {
      lassign $site sx sy
      set nearest [expr {min($nearest, hypot($x - $sx, $y - $sy))}]
    }
    set reach [expr {max($reach, $nearest)}]
  }
  puts $report [format "reach %s %.1f" $unit [expr {$reach / $dbu}]]
  puts [format "spare_cells: every register of %s within %.1f um of a group" $unit [expr {$reach / $dbu}]]
}
close $report
puts [format "spare_cells: %d groups, %d cells, %.2f um2" $groups $created $area]
