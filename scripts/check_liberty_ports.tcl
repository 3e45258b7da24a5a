# Port timing of the routed layout at one corner

set corner $::env(CHECK_CORNER)
set layout_def $::env(CHECK_DEF)
set out_file $::env(CHECK_OUT)
puts "check_liberty_ports: $corner corner, $layout_def"
source [file join [file dirname [info script]] read_layout.tcl]

read_spef $::env(CHECK_SPEF)

# Read the view constraints before the tree, since a port delay with a
# reference pin can't be replaced, and propagate the clocks here instead
set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
set_load 0 [all_outputs]

# Group the ports by interface and clock, the scan ports by chain
set groups {}
foreach {name clock pattern} {
  fbi clk_core fbi_* fbo clk_core fbo_* fbr clk_core fbr_* mir clk_mir mir_* act clk_act act_* apb clk_apb apb_*
} {
  dict set groups $name [list $clock [get_ports $pattern]]
}
foreach {clock chains} $scan_chains {
  dict set groups scan_$clock [list $clock [concat [scan_ports scan_in $chains] [scan_ports scan_out $chains]]]
}

# Count every port from its own clock edge at the block pin
dict for {name group} $groups {
  lassign $group clock ports
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {[llength $inputs]} {
    set_input_delay 0 -clock $clock $inputs
  }
  if {[llength $outputs]} {
    set_output_delay 0 -clock $clock $outputs
  }
}

# Return the worst path end of a query, or nothing where none is constrained
proc worst_path {args} {
  set path [lindex [find_timing_paths {*}$args -group_path_count 1] 0]
  if {$path eq ""} {
    return ""
  }
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return $path
}

set stream [open $out_file w]
puts $stream "# corner $corner ($corner_tag), parasitics $::env(CHECK_SPEF)"
puts $stream "group\tclock\tfigure\tvalue\tport"

proc record {stream group clock figure value port} {
  puts $stream [format "%s\t%s\t%s\t%.2f\t%s" $group $clock $figure $value $port]
}

# Tell whether a cell has two inputs on one net, cached by cell
proc joined_cell {cell} {
  global joined_cache
  set name [get_full_name $cell]
  if {![info exists joined_cache($name)]} {
    set joined 0
    set nets {}
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      set net_name [get_full_name $net]
      if {[lsearch -exact $nets $net_name] >= 0} {
        set joined 1
        break
      }
      lappend nets $net_name
    }
    set joined_cache($name) $joined
  }
  return $joined_cache($name)
}

# Return the delay of the arcs of a path through cells with joined inputs, whichever input the path takes
proc tied_delay {path} {
  set points [get_property $path points]
  set delay 0.0
  for {set index 0} {$index < [llength $points] - 1} {incr index} {
    set pin [get_property [lindex $points $index] pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
      continue
    }
    if {![joined_cell [get_cells -of_objects $pin]]} {
      continue
    }
    set next [lindex $points [expr {$index + 1}]]
    set delay [expr {$delay + [get_property $next arrival] - [get_property [lindex $points $index] arrival]}]
  }
  return $delay
}

# Time input checks with the derates of the constraints, as the setup and hold arcs are written.
# Where a gate has two inputs on one net, the view's writer speeds up every early arc of
# that gate for inputs that switch together, while OpenSTA times each input alone. Ports with
# such a gate on an early path are written one by one, with the latest hold and the longest
# delay of those gates' arcs over such paths.
set early_paths 50
dict for {name group} $groups {
  lassign $group clock ports
  set period [get_property [get_clocks $clock] period]
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  if {![llength $inputs]} {
    continue
  }
  set path [worst_path -from $inputs -to [get_clocks $clock] -path_delay max]
  if {$path ne ""} {
    record $stream $name $clock setup_ps [expr {$period - [get_property $path slack]}] \
      [get_full_name [get_property $path startpoint]]
  }

  # Sort the inputs by whether an early path passes a gate with joined inputs
  set plain {}
  foreach port $inputs {
    set worst ""
    set tied_hold ""
    foreach path [find_timing_paths -from $port -to [get_clocks $clock] -path_delay min \
                    -group_path_count $early_paths -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        continue
      }
      set hold [expr {-$slack}]
      if {$worst eq "" || $hold > $worst} {
        set worst $hold
      }
      set delay [tied_delay $path]
      if {$delay > 0} {
        if {$tied_hold eq ""} {
          set tied_hold $hold
          set tied_gates $delay
        }
        set tied_hold [expr {max($tied_hold, $hold)}]
        set tied_gates [expr {max($tied_gates, $delay)}]
      }
    }
    if {$tied_hold eq ""} {
      lappend plain $port
      continue
    }
    set port_name [get_full_name $port]
    record $stream $name $clock hold_port_ps $worst $port_name
    record $stream $name $clock hold_tied_ps $tied_hold $port_name
    record $stream $name $clock tied_gate_ps $tied_gates $port_name
  }
  if {![llength $plain]} {
    continue
  }
  set path [worst_path -from $plain -to [get_clocks $clock] -path_delay min]
  if {$path ne ""} {
    record $stream $name $clock hold_ps [expr {-[get_property $path slack]}] \
      [get_full_name [get_property $path startpoint]]
  }
}

# Time clock to output without derates, since the chip derates these arcs itself
unset_timing_derate
dict for {name group} $groups {
  lassign $group clock ports
  set period [get_property [get_clocks $clock] period]
  set outputs [get_ports -quiet -filter "direction == output" $ports]
  if {![llength $outputs]} {
    continue
  }
  set path [worst_path -to $outputs -path_delay max]
  if {$path ne ""} {
    record $stream $name $clock clock_to_out_max_ps [expr {$period - [get_property $path slack]}] \
      [get_full_name [get_property $path endpoint]]
  }
  set path [worst_path -to $outputs -path_delay min]
  if {$path ne ""} {
    record $stream $name $clock clock_to_out_min_ps [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]
  }
}

# Load of each clock pin: its wire and the first buffer
foreach clock {clk_core clk_mir clk_apb clk_act} {
  with_output_to_variable text [list report_net -digits 4 $clock]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "no capacitance of $clock in: $text"
  }
  record $stream $clock $clock pin_cap_ff [expr {$high eq "" ? $low : $high}] $clock
}
close $stream
puts "check_liberty_ports: wrote $out_file"
