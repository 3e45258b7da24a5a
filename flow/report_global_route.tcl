# Global route results

set flow_scripts [file dirname [info script]]
source [file join $flow_scripts macro_paths.tcl]
source [file join $flow_scripts report_stage.tcl]

estimate_parasitics -global_routing
report_macro_paths grt
report_stage grt
write_def $::env(RESULTS_DIR)/5_1_grt.def
