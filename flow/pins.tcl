# Pin placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
lassign $::env(SFG_KEEPOUT) keepout_width keepout_height
set keepout_y0 [expr {$die_y1 - $keepout_height}]

set side_layer M4
set bottom_layer M5

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Put the control bits of an interface ahead of its data bits
proc interface_ports {prefix} {
  set control {}
  set data {}
  foreach name [ports_matching "${prefix}*"] {
    if {[regexp {_(data|pwdata|prdata|paddr|pos)\[} $name]} {
      lappend data $name
    } else {
      lappend control $name
    }
  }
  return [concat $control $data]
}

proc track_positions {layer_name axis} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$axis eq "x"} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

proc nearest_free_track {tracks value used_name} {
  upvar $used_name used
  set best ""
  foreach track $tracks {
    if {[info exists used($track)]} {
      continue
    }
    if {$best eq "" || abs($track - $value) < abs($best - $value)} {
      set best $track
    }
  }
  set used($best) 1
  return $best
}

# Spread pins evenly over a span of one edge, each on its own routing track
proc place_on_edge {names edge from to layer_name} {
  upvar #0 ::pin_tracks_used_$layer_name used
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set axis [expr {$edge in {west east} ? "y" : "x"}]
  set tracks [track_positions $layer_name $axis]
  set count [llength $names]
  set step [expr {($to - $from) / double(max($count, 1))}]
  set index 0
  foreach name $names {
    set target [expr {round(($from + ($index + 0.5) * $step) * $dbu)}]
    set track [nearest_free_track $tracks $target used]
    set position [expr {$track / double($dbu)}]
    switch $edge {
      west { set location [list [ord::dbu_to_microns [$die xMin]] $position]; set size {0.240 0.024} }
      east { set location [list [ord::dbu_to_microns [$die xMax]] $position]; set size {0.240 0.024} }
      south { set location [list $position [ord::dbu_to_microns [$die yMin]]]; set size {0.024 0.240} }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  return $count
}

# West edge: the three frame-buffer streams, the writer's input to the north
set west_ports [concat [interface_ports fbi_] [interface_ports fbo_] [interface_ports fbr_]]
set placed [place_on_edge [lreverse $west_ports] west $core_y0 $core_y1 $side_layer]
puts "pins: $placed on the west edge"

# East edge: the mirror output and its clock, beside the ping-pong column and below the keep-out
set column_y0 $core_y1
set column_y1 $core_y0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set box [$inst getBBox]
    set column_y0 [expr {min($column_y0, [ord::dbu_to_microns [$box yMin]])}]
    set column_y1 [expr {max($column_y1, [ord::dbu_to_microns [$box yMax]])}]
  }
}
set column_y1 [expr {min($column_y1, $keepout_y0 - 2.0)}]
set mirror_ports [interface_ports mir_]
set middle [expr {[llength $mirror_ports] / 2}]
set east_ports [linsert $mirror_ports $middle clk_mir]
set placed [place_on_edge [lreverse $east_ports] east $column_y0 $column_y1 $side_layer]
puts "pins: $placed on the east edge"

# South edge: clk_core enters through the south-row channel nearest the middle of the die
set die_middle [expr {($die_x0 + $die_x1) / 2.0}]
set south_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box yMin]] < $core_y0 + 1.0} {
      lappend south_macros [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
  }
}
set south_macros [lsort -real -index 0 $south_macros]
set clock_x ""
foreach left [lrange $south_macros 0 end-1] right [lrange $south_macros 1 end] {
  set gap_x0 [lindex $left 1]
  set gap_x1 [lindex $right 0]
  if {$gap_x1 - $gap_x0 < 1.0} {
    continue
  }
  set center [expr {($gap_x0 + $gap_x1) / 2.0}]
  if {$clock_x eq "" || abs($center - $die_middle) < abs($clock_x - $die_middle)} {
    set clock_x $center
  }
}
set row_x0 [lindex $south_macros 0 0]
set row_x1 [lindex $south_macros end 1]
place_on_edge clk_core south [expr {$clock_x - 0.1}] [expr {$clock_x + 0.1}] $bottom_layer
place_on_edge rst_core_n south [expr {$clock_x - 2.1}] [expr {$clock_x - 1.9}] $bottom_layer
puts "pins: clk_core at x [format %.3f $clock_x], [format %.1f [expr {$clock_x - $die_middle}]] um from the middle"

# Scan ports under the west zone
set scan_ports [concat scan_en scan_mode [ports_matching scan_in*] [ports_matching scan_out*]]
set placed [place_on_edge $scan_ports south $core_x0 [expr {$row_x0 - 2.0}] $bottom_layer]
puts "pins: $placed scan ports on the south edge"

# Register interface, actuator samples and the other clocks and resets at the southeast corner
set east_group [concat rst_mir_n rst_apb_n clk_apb [interface_ports apb_] rst_act_n clk_act [interface_ports act_]]
set group_x0 [expr {$row_x1 - 60.0}]
set placed [place_on_edge $east_group south $group_x0 $core_x1 $bottom_layer]
puts "pins: $placed on the south edge at the southeast corner"

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "pins: [$bterm getName] has no place"
  }
}
