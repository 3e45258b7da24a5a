# Survey of the gates whose inputs laypnr's timer takes as switching together.
# Run in laypnr from the project's root:
#   SURVEY_DEF=DEF SURVEY_SPEF=SPEF SURVEY_SDC=VIEW_SDC CONSTRAINTS_DIR=DIR \
#   FLOW_HOME=... SFG_MACROS='...' laypnr -exit tools/joint_inputs_survey.tcl
# It sorts each pair of inputs of a gate by how their nets meet (one net,
# through buffers only, through an odd number of inverters, or not at all
# through buffers and inverters), samples about 400 gates of each kind and
# counts those where report_dcalc -min shows "Inputs that switch together"
# on the arc from the pair's first input. The timer's own setting is left at
# its default, as the flow runs it; "none" counts each gate once. Sampled misses are counted as spare gates,
# flops or others, and each gate shortened without a shared net is printed.

set corner slow
set layout_def $::env(SURVEY_DEF)
source scripts/read_layout.tcl
read_spef $::env(SURVEY_SPEF)
set ::clock_tree_built 0
read_sdc $::env(SURVEY_SDC)
set_propagated_clock [all_clocks]

# The net that a net copies through buffers and inverters, with the parity of inverters on the way
proc root_of {net} {
  set parity 0
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell eq ""} break
    set inverter [get_property $lib_cell is_inverter]
    if {![get_property $lib_cell is_buffer] && !$inverter} break
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    if {$inverter} {
      set parity [expr {1 - $parity}]
    }
  }
  return [list [get_full_name $net] $parity]
}

set classes {}
foreach cell [get_cells *] {
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$lib_cell eq "" || [get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} continue
  set roots {}
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend roots [list [get_full_name $pin] [get_full_name $net] {*}[root_of $net]]
    }
  }
  if {[llength $roots] < 2} continue
  set shared 0
  foreach root $roots {
    if {[llength [lsearch -all -index 2 $roots [lindex $root 2]]] > 1} {
      set shared 1
    }
  }
  if {!$shared} {
    dict lappend classes none [list [lindex $roots 0 0] [get_property $lib_cell name]]
    continue
  }
  for {set a 0} {$a < [llength $roots]} {incr a} {
    for {set b [expr {$a + 1}]} {$b < [llength $roots]} {incr b} {
      lassign [lindex $roots $a] pin_a net_a root_a parity_a
      lassign [lindex $roots $b] pin_b net_b root_b parity_b
      if {$root_a ne $root_b} continue
      if {$net_a eq $net_b} {
        set kind one_net
      } elseif {$parity_a == $parity_b} {
        set kind buffers
      } else {
        set kind inverters
      }
      dict lappend classes $kind [list $pin_a [get_property $lib_cell name]]
    }
  }
}

dict for {kind pairs} $classes {
  set shortened 0
  set sampled 0
  set misses [dict create spare 0 flop 0 other 0]
  set step [expr {max(1, [llength $pairs] / 400)}]
  for {set index 0} {$index < [llength $pairs]} {incr index $step} {
    lassign [lindex $pairs $index] pin type
    set cell [get_cells -of_objects [get_pins $pin]]
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    with_output_to_variable text [list report_dcalc -min -from $pin -to [get_full_name $output]]
    incr sampled
    if {[string match "*Inputs that switch together*" $text]} {
      incr shortened
      if {$kind eq "none"} {
        puts "joint_inputs_survey: shortened without a shared net: [get_full_name $cell] ($type)"
      }
    } elseif {$kind ne "none"} {
      set name [get_full_name $cell]
      if {[string match spare_* $name]} {
        dict incr misses spare
      } elseif {[string match SDF* $type] || [string match DFF* $type]} {
        dict incr misses flop
      } else {
        dict incr misses other
      }
    }
  }
  set unit [expr {$kind eq "none" ? "gates" : "pairs"}]
  puts "joint_inputs_survey: $kind: [llength $pairs] $unit, $sampled sampled, $shortened shortened; not shortened: $misses"
}
