# Stage figures

proc worst_path_slack {delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc is_scheduled_pin {pin} {
  string match sched_* [get_full_name [get_property $pin net]]
}

# Report the figures that a run is judged by, each line headed by the stage
proc report_stage {stage} {
  puts "$stage: setup at the slow corner"
  report_tns -max
  report_wns -max
  report_checks -path_delay max -corner slow -group_path_count 5 -format end
  report_checks -path_delay max -corner slow -fields {slew cap fanout}

  foreach corner {slow fast} {
    set slack [worst_path_slack min $corner]
    puts [format "%s: hold wns %s %.2f" $stage $corner [expr {$slack eq "" ? 0.0 : min(0.0, $slack)}]]
    puts [format "%s: hold worst slack %s %.2f" $stage $corner $slack]
  }
  report_checks -path_delay min -corner fast -format end -group_path_count 5

  # Insertion to flops and macro clock pins, and skew outside the schedule, at the slow corner
  foreach clock {clk_core clk_mir clk_apb clk_act} {
    set earliest ""
    set latest ""
    set insertion 0.0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
      if {$clock ni [get_property [get_property $pin clocks] name]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      set insertion [expr {max($insertion, $arrival)}]
      if {[is_scheduled_pin $pin]} {
        continue
      }
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    puts [format "%s: %s insertion %.1f ps, unscheduled sinks %.1f to %.1f ps, skew %.1f ps" \
      $stage $clock $insertion $earliest $latest [expr {$latest - $earliest}]]
  }

  # Count hold buffers, flavours and area over the logic cells
  set cells 0
  set slvt 0
  set area 0.0
  set hold_cells 0
  set hold_area 0.0
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  puts [format "%s: cells %d, cell area %.1f um2, SLVT %d (%.1f%%), hold buffers %d, %.1f um2 (%.2f%% of cell area)" \
    $stage $cells $area $slvt [expr {100.0 * $slvt / $cells}] $hold_cells $hold_area [expr {100.0 * $hold_area / $area}]]
  report_design_area
}
