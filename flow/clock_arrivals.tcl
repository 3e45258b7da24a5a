# Clock arrivals at one corner

set corner $::env(SFG_ARRIVAL_CORNER)
puts "clock_arrivals: reading the $corner corner"

# Read the corner's libraries alone, as sign-off does
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(SFG_ARRIVAL_DEF)

set ::clock_tree_built 1
source $::env(SFG_SDC)
read_spef $::env(SFG_ARRIVAL_SPEF)

# Read arrivals without the OCV derates, which belong to slack and not to the schedule
unset_timing_derate

# Write the arrival of the rising edge at every register clock pin
set out [open $::env(SFG_ARRIVALS) w]
puts $out "pin\tclock\tcell\tnet\tarrival_ps"
proc write_arrival {out pin clock_name} {
  puts $out [format "%s\t%s\t%s\t%s\t%.2f" [get_full_name $pin] $clock_name \
    [get_property [get_property $pin instance] ref_name] [get_full_name [get_property $pin net]] \
    [get_property $pin arrival_max_rise]]
}

set written [dict create]
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  foreach pin [get_pins -of_objects [all_registers -clock $clock_name -edge_triggered] -filter "is_clock"] {
    if {$clock_name ni [get_property [get_property $pin clocks] name]} {
      continue
    }
    write_arrival $out $pin $clock_name
    dict set written [get_full_name $pin] 1
  }
}

# Add the macro clock pins that have no timing check of their own, such as
# the ping-pong write clocks
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [dict exists $written [get_full_name $pin]]} {
      continue
    }
    write_arrival $out $pin [get_property $clocks name]
    dict set written [get_full_name $pin] 1
  }
}
close $out
set count [dict size $written]
puts "clock_arrivals: $count clock pins at the $corner corner into $::env(SFG_ARRIVALS)"
