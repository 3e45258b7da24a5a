# Paths through the spare cells that a change uses

set mode $::env(ECO_PATHS_MODE)
set corner $::env(ECO_PATHS_CORNER)
set layout_def $::env(ECO_PATHS_DEF)
set parasitics $::env(ECO_PATHS_SPEF)
puts "eco_paths: $mode mode, $corner corner, $layout_def"
source [file join [file dirname [info script]] read_layout.tcl]

# Wires: the sign-off's extraction, or an estimate from the placement
if {$parasitics eq "estimate"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "eco_paths: wires estimated from the placement"
} else {
  if {![file exists $parasitics]} {
    error "no parasitics $parasitics"
  }
  read_spef $parasitics
  puts "eco_paths: wires from $parasitics"
}

set ::clock_tree_built 1
read_sdc $::env(ECO_PATHS_SDC)
set_operating_conditions -analysis_type on_chip_variation
set_cmd_units -time ps -capacitance fF -distance um

# Spare cells whose output a change has wired
set used {}
foreach cell [get_cells spare_*] {
  set name [get_full_name $cell]
  set pins [get_pins -quiet [list $name/Y $name/QN]]
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend used $pin
    }
  }
}
if {[llength $used] == 0} {
  error "no spare cell in use in $layout_def"
}
puts "eco_paths: [llength $used] spare outputs in use"

# Worst setup and hold path through each, with its ends
set out [open $::env(ECO_PATHS_OUT) w]
puts $out "mode\tcorner\tcheck\tthrough\tstartpoint\tendpoint\tslack_ps\tslew_ps"
foreach pin $used {
  set slew [format %.1f [get_property $pin slew_max]]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $out "$mode\t$corner\t$check\t[get_full_name $pin]\t-\t-\tunconstrained\t$slew"
      continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set slack [format %.1f [get_property $path slack]]
    puts $out "$mode\t$corner\t$check\t[get_full_name $pin]\t$start\t$end\t$slack\t$slew"
  }
}
close $out
puts "eco_paths: wrote $::env(ECO_PATHS_OUT)"
