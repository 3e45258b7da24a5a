# Post-route ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set report [open $::env(REPORTS_DIR)/5_4_eco.rpt w]
proc note {text} {
  puts "eco: $text"
  puts $::report $text
}

# Time each mode at the slow and the fast corner
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set_mode func
set scenes {slow fast shift_slow shift_fast}

# Read the parasitics before the constraints, since the port budgets are
# placed at the mean clock arrival that the SDC measures as it is read.
proc read_parasitics {slow fast} {
  foreach {scene spef} [list slow $slow fast $fast shift_slow $slow shift_fast $fast] {
    read_spef -corner $scene $spef
  }
}

# Extract a DEF of the session in a timer session of its own, with the
# sign-off's rules, and read the result back
proc extract {name} {
  set def $::env(OBJECTS_DIR)/$name.def
  set spef $::env(OBJECTS_DIR)/$name.spef
  write_def $def
  set log $::env(LOG_DIR)/$name.log
  if {[catch {exec env SFG_ECO_DEF=$def SFG_ECO_SPEF=$spef {*}$::env(SFG_ECO_EXTRACTOR) \
      $::env(SFG_ECO_EXTRACT_TCL) > $log 2>@1}]} {
    error "eco: the extraction of $def failed, see $log"
  }
  read_parasitics $spef $spef
}

if {[env_var_exists_and_non_empty SFG_ECO_SPEF_SLOW]} {
  set source "the sign-off's parasitics, $::env(SFG_ECO_SPEF_SLOW) and $::env(SFG_ECO_SPEF_FAST)"
  read_parasitics $::env(SFG_ECO_SPEF_SLOW) $::env(SFG_ECO_SPEF_FAST)
} else {
  set source "a fresh extraction with the sign-off's rules"
  extract 5_4_eco_input
}

set ::clock_tree_built 1
read_sdc -mode func $::env(SFG_SDC)
read_sdc -mode shift [file join $::env(CONSTRAINTS_DIR) shift.sdc]
set_mode func

# Hold slews a few percent under the kit's 320 ps limit. On flow run 33 this
# session read the scan enable's last stage under the limit, where the
# sign-off read 322 ps on 87 pins.
set slew_limit [expr {320.0 * (1.0 - $::env(SFG_ECO_SLEW_MARGIN) / 100.0)}]
foreach mode {func shift} {
  set_mode $mode
  set_max_transition $slew_limit [current_design]
}
set_mode func
note "timing with $source, slews held to [format %.1f $slew_limit] ps"

# Run a script with scan_en free in both modes. The sign-off judges the slew
# of the scan enable's net, which both modes hold constant by case analysis,
# and the timer gives a constant net no slew: on flow run 34 it read none of
# the 87 pins that the sign-off read at 322 ps.
proc with_scan_enable_free {script} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  set_mode func
  set result [uplevel 1 $script]
  set_mode func
  set_case_analysis 0 [get_ports scan_en]
  set_mode shift
  set_case_analysis 1 [get_ports scan_en]
  set_mode func
  return $result
}

# Count what is left to repair, and give each scene's figures
proc measure {tag} {
  foreach scene $::scenes {
    note [format "%s %s setup slack %.2f tns %.2f, hold slack %.2f tns %.2f" $tag $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  set counts [list [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [with_scan_enable_free { sta::max_slew_violation_count }] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  note [format "%s %d setup and %d hold endpoints fail, %d slew, %d capacitance and %d fanout limits broken" \
    $tag {*}$counts]
  return [tcl::mathop::+ {*}$counts]
}

set patch [env_var_or_empty SFG_ECO_PATCH]
set left [measure before]
if {$left == 0 && $patch eq ""} {
  note "nothing to repair, the layout is left as it is"
  close $report
  exit
}

# Record each instance's master, place and connections, to find what a round touched
proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $state
}

# Give the size and pin boxes of a master, which its twins of another threshold voltage share
proc footprint {name} {
  set master [[ord::get_db] findMaster $name]
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set box [$mterm getBBox]
    lappend shape [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  return $shape
}

# Set up routing as the global route stage does
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Keep the clock trees as they are, since the skew schedule is built into them
set clock_nets {}
set clock_cells {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} {
    continue
  }
  lappend clock_nets [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
      lappend clock_cells [get_cells [$inst getName]]
    }
  }
}

# Cells beside a fault that the detailed route left. The first round moves
# the logic cells among them by a site, so that their pins can be reached
# again, and routes their nets anew.
proc cells_beside {report_text} {
  set block [ord::get_db_block]
  set reach [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
  set names {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $report_text] {
    set dbu [$block getDbUnitsPerMicron]
    set xl [expr {round($x0 * $dbu) - $reach}]
    set yl [expr {round($y0 * $dbu) - $reach}]
    set xh [expr {round($x1 * $dbu) + $reach}]
    set yh [expr {round($y1 * $dbu) + $reach}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] >= $xl && [$box xMin] <= $xh && [$box yMax] >= $yl && [$box yMin] <= $yh} {
        lappend names [$inst getName]
      }
    }
  }
  return [lsort -unique $names]
}

set crowded {}
set route_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $route_report]} {
  set file [open $route_report]
  set route_text [read $file]
  close $file
  set route_violations [regexp -all -line {^\s*violation type} $route_text]
  foreach name [cells_beside $route_text] {
    set inst [[ord::get_db_block] findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED" && ![$inst isDoNotTouch] && [[$inst getMaster] getType] eq "CORE" &&
        ![regexp {^(SDF|DFF|ICG|DECAP|FILL|TAP)} [[$inst getMaster] getName]]} {
      lappend crowded $name
    }
  }
  note [format "the route left %d violations, %d logic cells beside them to move" $route_violations [llength $crowded]]
}

set rounds $::env(SFG_ECO_ROUNDS)
set changes {}
for {set round 1} {$round <= $rounds && ($left > 0 || ($round == 1 && ($patch ne "" || [llength $crowded] > 0)))} {incr round} {
  remove_fillers
  global_route -start_incremental
  set before [snapshot]

  # Source the netlist edits of a functional or metal-only ECO
  if {$round == 1 && $patch ne ""} {
    note "round $round sources $patch"
    source $patch
  }

  # Repair limits, setup and hold by sizing and buffering
  set_dont_touch $clock_nets
  set_dont_touch $clock_cells
  with_scan_enable_free { repair_design }
  repair_timing -setup -setup_margin $::env(SFG_ECO_SETUP_MARGIN) -sequence "sizeup,vt_swap,buffer" \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
  repair_timing -hold -hold_margin $::env(SFG_ECO_HOLD_MARGIN)

  # Mend the hold ends that the repair left, with a buffer before each. The
  # smallest buffer in RVT gives the most delay that the barred cells allow.
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      lappend ends [get_full_name $pin]
    }
  }
  foreach name [lsort -unique $ends] {
    note "round $round buffers hold end $name"
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] -buffer_name eco_hold -net_name eco_hold
  }
  unset_dont_touch $clock_cells
  unset_dont_touch $clock_nets

  # Place the new and resized cells, with every other cell locked. Each of
  # them keeps a free site on both sides, since a resized cell that abutted a
  # locked flop left an end-of-line fault at its pin that no reroute cleared
  # (flow run 42).
  set locked {}
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        !($round == 1 && [lsearch -exact $crowded $name] >= 0)} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend placed [sta::find_instance $name]
    }
  }
  if {[llength $placed] > 0} {
    set_placement_padding -instances $placed -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Find the touched cells and nets. A cell that moved, or took a master of
  # another footprint, has every net routed again, and a cell that was only
  # connected anew has the nets of its changed pins.
  set after [snapshot]
  set touched_nets {}
  set round_changes {}
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      lappend round_changes [list added $name [lindex $state 0]]
      lappend touched_nets {*}[dict values [lindex $state 3]]
      continue
    }
    set old [dict get $before $name]
    if {$old eq $state} {
      continue
    }
    lassign $old old_master old_location old_orient old_pins
    lassign $state master location orient pins
    if {$old_master ne $master} {
      lappend round_changes [list resized $name "$old_master to $master"]
    } elseif {$old_location ne $location || $old_orient ne $orient} {
      lappend round_changes [list moved $name $master]
    } else {
      lappend round_changes [list reconnected $name $master]
    }
    if {$old_location ne $location || $old_orient ne $orient || [footprint $old_master] ne [footprint $master]} {
      lappend touched_nets {*}[dict values $old_pins] {*}[dict values $pins]
      continue
    }
    foreach {pin net} [concat $old_pins $pins] {
      if {![dict exists $old_pins $pin] || ![dict exists $pins $pin] || [dict get $old_pins $pin] ne [dict get $pins $pin]} {
        lappend touched_nets $net
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend round_changes [list removed $name [lindex $state 0]]
      lappend touched_nets {*}[dict values [lindex $state 3]]
    }
  }
  lappend changes {*}$round_changes

  # Route the touched nets again
  set rerouted 0
  foreach name [lsort -unique $touched_nets] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  global_route -end_incremental
  set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  file delete $drc_report
  detailed_route -output_drc $drc_report -or_seed $::env(OR_SEED) -verbose 1
  if {![file exists $drc_report]} {
    error "eco: the router wrote no violation report $drc_report"
  }
  set file [open $drc_report]
  set report_text [read $file]
  close $file
  set violations [regexp -all -line {^\s*violation type} $report_text]

  # Route the nets at a violation again from their guides, at most twice.
  # The incremental route can leave an end-of-line fault beside a touched
  # cell that a fresh route of the nets there clears.
  for {set retry 1} {$violations > 0 && $retry <= 2} {incr retry} {
    set retry_nets {}
    foreach {- kind name} [regexp -all -inline {(net|inst):(\S+)} $report_text] {
      set plain [string map {\\ ""} $name]
      if {$kind eq "net"} {
        lappend retry_nets $plain
      } else {
        set inst [[ord::get_db_block] findInst $plain]
        if {$inst eq "NULL"} {
          set inst [[ord::get_db_block] findInst $name]
        }
        if {$inst ne "NULL"} {
          foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
              lappend retry_nets [[$iterm getNet] getName]
            }
          }
        }
      }
    }
    # and the nets of every cell beside a violation
    foreach name [cells_beside $report_text] {
      foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend retry_nets [[$iterm getNet] getName]
        }
      }
    }
    set retry_nets [lsort -unique $retry_nets]
    foreach name $retry_nets {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    note [format "round %d left %d router violations, routing %d nets at them again (try %d)" \
      $round $violations [llength $retry_nets] $retry]
    file delete $drc_report
    detailed_route -output_drc $drc_report -or_seed $::env(OR_SEED) -verbose 1
    if {![file exists $drc_report]} {
      error "eco: the router wrote no violation report $drc_report"
    }
    set file [open $drc_report]
    set report_text [read $file]
    close $file
    set violations [regexp -all -line {^\s*violation type} $report_text]
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  note [format "round %d touched %d cells and routed %d nets again, %d router violations" \
    $round [llength $round_changes] $rerouted $violations]
  if {$violations > 0} {
    error "eco: the router left $violations violations, see $drc_report"
  }

  extract 5_4_eco_round$round
  set left [measure "round $round"]
}

# Report the changed cells
set kinds {added 0 resized 0 moved 0 removed 0 reconnected 0}
foreach change $changes {
  dict incr kinds [lindex $change 0]
}
note [format "%d rounds: %d cells added, %d resized, %d moved and %d removed, %d more connected anew" \
  [expr {$round - 1}] {*}[dict values $kinds]]
foreach change $changes {
  puts $report "  [join $change]"
}
if {$left > 0} {
  note "$left violations are left for the sign-off to judge"
}
close $report

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_def $::env(RESULTS_DIR)/5_4_eco.def
