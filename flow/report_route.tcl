# Detailed route results

set flow_scripts [file dirname [info script]]
source [file join $flow_scripts macro_paths.tcl]
source [file join $flow_scripts report_stage.tcl]

write_def $::env(RESULTS_DIR)/5_route.def

# Time the routed wires as extracted. The parasitics are written and read
# back, as the final report does, since the extraction alone leaves most nets
# with a quick estimate.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
read_spef $::env(RESULTS_DIR)/5_route.spef
report_macro_paths route
report_stage route
