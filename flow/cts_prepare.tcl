# Clock tree preparation

# Estimate clock wires as M5, where the trunk is routed. The platform's
# default clock wire is more than twice as resistive.
set_wire_rc -clock -layer M5

# Take the scheduled macro clock pins off their clocks, so that the tree
# balances the registers alone. The skew schedule joins them to the built tree.
set ::sfg_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  foreach scheduled $::env(SFG_SCHEDULED_PINS) {
    lassign [split $scheduled /] scheduled_master term
    if {$master ne $scheduled_master} {
      continue
    }
    set iterm [$inst findITerm $term]
    lappend ::sfg_macro_clock_pins [list [$inst getName] $term [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::sfg_macro_clock_pins] macro clock pins taken off the tree"
