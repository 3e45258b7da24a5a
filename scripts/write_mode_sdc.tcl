# Block constraints of one mode, as plain SDC

set corner slow
set mode $::env(VIEW_MODE)
set layout_def $::env(VIEW_DEF)
puts "write_mode_sdc: $mode mode, $layout_def"
source [file join [file dirname [info script]] read_layout.tcl]

# Read the mode's constraints on the built tree, so that the port budgets take their reference pins
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_sdc -no_timestamp $::env(VIEW_DIR)/sfg_$mode.sdc
puts "write_mode_sdc: wrote $::env(VIEW_DIR)/sfg_$mode.sdc"
