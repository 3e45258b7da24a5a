# Placement results and checks

write_def $::env(RESULTS_DIR)/3_place.def

# Leave the taps out of the netlist, as they have no logic
set taps {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_WELLTAP"} {
      lappend taps [$master getName]
    }
  }
}
write_verilog -remove_cells $taps $::env(RESULTS_DIR)/3_place.v

# Report setup with the placement's wire estimate; the slow corner gives the worst setup
estimate_parasitics -placement
report_design_area
puts "place: setup at the slow corner"
report_wns -max
report_tns -max
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout}

# Check constraints, legality and supplies for the flow's gate
check_setup -verbose > $::env(REPORTS_DIR)/3_place_check_setup.txt
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/3_place_check_placement.txt
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_place_grid_$net.txt} message]} {
    puts "place: supply $net not connected: $message"
  } else {
    puts "place: supply $net connected"
  }
}
