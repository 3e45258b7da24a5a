# Pin placement of sfg_w256

# The derivative takes release 3.2's slot of the chip, so every pin goes
# where release 3.2's abstract has it. Only clk_core, whose trunk must reach
# the band between the south pairs, and rst_core_n beside it may move.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_y0 [ord::dbu_to_microns [$core yMin]]

# Read the pin shapes of release 3.2's abstract
set release_pins [dict create]
set lef [open $::env(SFG_RELEASE_LEF)]
set pin ""
set layer ""
foreach line [split [read $lef] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN { set pin [lindex $words 1] }
    LAYER { set layer [lindex $words 1] }
    RECT {
      if {$pin ne "" && ![dict exists $release_pins $pin]} {
        dict set release_pins $pin [list $layer {*}[lrange $words 1 4]]
      }
    }
    END {
      if {[lindex $words 1] eq $pin} {
        set pin ""
      }
    }
  }
}
close $lef

proc put_pin {name layer x0 y0 x1 y1} {
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -force_to_die_boundary
}

# Place every signal port as in release 3.2
set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $release_pins $name]} {
    error "pins: $name is not a pin of release 3.2"
  }
  put_pin $name {*}[dict get $release_pins $name]
  incr placed
}
puts "pins: $placed pins where release 3.2 has them"

# Find the gap between the south pairs, where two line stores' macros meet
set south_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_ls(\d)} [$inst getName]  -> store]} {
    set box [$inst getBBox]
    if {[ord::dbu_to_microns [$box yMin]] < $core_y0 + 1.0} {
      lappend south_macros [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] $store]
    }
  }
}
set south_macros [lsort -real -index 0 $south_macros]
set gap_x0 ""
foreach left [lrange $south_macros 0 end-1] right [lrange $south_macros 1 end] {
  if {[lindex $left 2] ne [lindex $right 2]} {
    set gap_x0 [lindex $left 1]
    set gap_x1 [lindex $right 0]
  }
}
if {$gap_x0 eq ""} {
  error "pins: no gap between the south pairs"
}

# Keep clk_core where it is if the trunk has room beside it in the gap, else
# move it and rst_core_n to the middle of the gap
set clearance 3.0
lassign [dict get $release_pins clk_core] layer x0 y0 x1 y1
set clock_x [expr {($x0 + $x1) / 2.0}]
if {$clock_x < $gap_x0 + $clearance || $clock_x > $gap_x1 - $clearance} {
  set middle [expr {($gap_x0 + $gap_x1) / 2.0}]
  set shift [expr {$middle - $clock_x}]
  foreach name {clk_core rst_core_n} {
    lassign [dict get $release_pins $name] layer x0 y0 x1 y1
    put_pin $name $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1
    puts [format "pins: %s moved by %.3f um into the gap between the south pairs" $name $shift]
  }
  set clock_x $middle
}
puts [format "pins: clk_core at x %.3f, gap between the south pairs %.3f to %.3f" $clock_x $gap_x0 $gap_x1]

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "pins: [$bterm getName] has no place"
  }
}
