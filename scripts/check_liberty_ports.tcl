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

# Time input checks port by port with the derates of the constraints, as the
# setup and hold arcs are written
dict for {name group} $groups {
  lassign $group clock ports
  set period [get_property [get_clocks $clock] period]
  set inputs [get_ports -quiet -filter "direction == input" $ports]
  foreach port $inputs {
    set path [worst_path -from $port -to [get_clocks $clock] -path_delay max]
    if {$path ne ""} {
      record $stream $name $clock setup_ps [expr {$period - [get_property $path slack]}] [get_full_name $port]
    }
    set path [worst_path -from $port -to [get_clocks $clock] -path_delay min]
    if {$path ne ""} {
      record $stream $name $clock hold_ps [expr {-[get_property $path slack]}] [get_full_name $port]
    }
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
