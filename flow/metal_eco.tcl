# Metal-only ECO on the final database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SFG_METAL_ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set report [open $::env(SFG_METAL_ECO_DIR)/metal_eco.rpt w]
proc note {text} {
  puts "metal_eco: $text"
  puts $::report $text
}

# Free the spare cells that a patch rewires, with their tie nets. They get
# dont_touch back once the patch is in.
set ::freed {}
proc use_spares {names} {
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
      error "metal_eco: $name is not a spare cell"
    }
    $inst setDoNotTouch 0
    lappend ::freed $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ::freed $net
      }
    }
  }
}

# Record each instance's pins and nets, to find the nets that the patch touched
proc connections {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      dict set state [$inst getName]/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return $state
}

set cells_before [llength [[ord::get_db_block] getInsts]]
set before [connections]
global_route -start_incremental

# Source the netlist edits
if {![file exists $::env(SFG_ECO_PATCH)]} {
  error "metal_eco: no patch $::env(SFG_ECO_PATCH)"
}
note "sourcing $::env(SFG_ECO_PATCH)"
source $::env(SFG_ECO_PATCH)
foreach object $::freed {
  $object setDoNotTouch 1
}

# Route the nets whose pins changed again
set after [connections]
set touched {}
dict for {pin net} $after {
  set old [expr {[dict exists $before $pin] ? [dict get $before $pin] : ""}]
  if {$old ne $net} {
    lappend touched $old $net
  }
}
set touched [lsort -unique [lsearch -all -inline -not -exact $touched ""]]
foreach name $touched {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set drc_report $::env(SFG_METAL_ECO_DIR)/metal_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -or_seed $::env(OR_SEED) -verbose 1
if {![file exists $drc_report]} {
  error "metal_eco: the router wrote no violation report $drc_report"
}
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
note [format "%d nets routed again, %d cells before and %d after, %d router violations" \
  [llength $touched] $cells_before [llength [[ord::get_db_block] getInsts]] $violations]
if {$violations > 0} {
  error "metal_eco: the router left $violations violations, see $drc_report"
}

# Hand the database to the flow's final report and GDS steps as their fill stage
write_db $::env(SFG_METAL_ECO_DIR)/6_1_fill.odb
write_def $::env(SFG_METAL_ECO_DIR)/metal_eco.def
close $report
