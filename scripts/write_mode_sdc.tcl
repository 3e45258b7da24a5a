# Block constraints of one mode, as the chip reads them

set corner slow
set mode $::env(VIEW_MODE)
set layout_def $::env(VIEW_DEF)
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : "sfg"}]
set out_file $::env(VIEW_DIR)/${view_name}_$mode.sdc
puts "write_mode_sdc: $mode mode, $layout_def"
source [file join [file dirname [info script]] read_layout.tcl]

# Read the mode's constraints as before the tree. The port budgets then count
# from the clock alone, since the chip sees no register inside the block.
set ::clock_tree_built 0
read_sdc $::env(VIEW_SDC)

# Drop the block's derates, which the timing views already hold and which the chip sets for itself
unset_timing_derate

write_sdc -no_timestamp $out_file.raw

# Replace the writer's comment lines, which name the tool and the slow libraries, with one that names the make target
set source [open $out_file.raw]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^# (generated-by|libraries):}]
set sdc [open $out_file w]
puts $sdc "# Constraints of $view_name in $mode mode, written by make handoff"
puts -nonewline $sdc [join $kept "\n"]
close $sdc
file delete $out_file.raw
puts "write_mode_sdc: wrote $out_file, [llength [lsearch -all $kept {set_*put_delay*}]] port delays"
