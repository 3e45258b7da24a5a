# Final results

set flow_scripts [file dirname [info script]]
source [file join $flow_scripts macro_paths.tcl]
source [file join $flow_scripts report_stage.tcl]

report_macro_paths final
report_stage final
