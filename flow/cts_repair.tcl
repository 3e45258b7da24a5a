# Skew schedule and timing repair after the clock tree

set flow_scripts [file dirname [info script]]
source [file join $flow_scripts skew_schedule.tcl]
source [file join $flow_scripts macro_paths.tcl]
source [file join $flow_scripts report_stage.tcl]

# Read the constraints again, so that the port budgets count from the built tree
set ::clock_tree_built 1
source $::env(SFG_SDC)
estimate_parasitics -placement
report_macro_paths cts_unrepaired

source [file join $flow_scripts port_buffers.tcl]

# Repair setup at the slow corner and hold at both, then legalize the new cells
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_macro_paths cts
report_stage cts
write_def $::env(RESULTS_DIR)/4_cts.def
