# Block timing view and parasitics at one corner

set corner $::env(VIEW_CORNER)
set layout_def $::env(VIEW_DEF)
set out_dir $::env(VIEW_DIR)
puts "write_timing_view: $corner corner, $layout_def"
source [file join [file dirname [info script]] read_layout.tcl]

# Extract the routed wires and keep them as this corner's SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/sfg_$corner.spef
read_spef $out_dir/sfg_$corner.spef
puts "write_timing_view: wrote $out_dir/sfg_$corner.spef"

# Read the functional constraints without the port drivers, which the integrating level supplies itself
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name sfg_$corner -cell_name sfg $out_dir/sfg_$corner.lib
puts "write_timing_view: wrote $out_dir/sfg_$corner.lib"
