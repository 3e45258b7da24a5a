# Functional mode constraints

# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

# Find the shared files beside this one, or where the flow keeps them when it reads a copy
set constraints_dir [file dirname [info script]]
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(CONSTRAINTS_DIR)
}

# Create the core clock, 1200 MHz from the system PLL
create_clock -name clk_core -period 833.333 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Create the mirror clock, 600 MHz from the PHY's PLL
create_clock -name clk_mir -period 1666.667 [get_ports clk_mir]
set_clock_uncertainty -setup 50 [get_clocks clk_mir]
set_clock_uncertainty -hold 8 [get_clocks clk_mir]

# Create the register interface clock, 100 MHz
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 300 [get_clocks clk_apb]
set_clock_uncertainty -hold 8 [get_clocks clk_apb]

# Create the actuator sample clock, 25 MHz from the sense converter
create_clock -name clk_act -period 40000 [get_ports clk_act]
set_clock_uncertainty -setup 1000 [get_clocks clk_act]
set_clock_uncertainty -hold 8 [get_clocks clk_act]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The test controller holds scan_en low in functional mode, so every scan flop takes D.
set_case_analysis 0 [get_ports scan_en]
# The test controller holds scan_mode low in functional mode, so every reset_sync drives its domain's reset.
set_case_analysis 0 [get_ports scan_mode]

# Set drivers, loads and derates
source [file join $constraints_dir boundary.sdc]

# Load the port budget helper
source /opt/signoff/sdc.tcl

# Constrain the frame-buffer streams on clk_core, 375 ps outside (45% of the period)
set stream_inputs [get_ports -filter "direction == input" {fbi_* fbo_* fbr_*}]
set stream_outputs [get_ports -filter "direction == output" {fbi_* fbo_* fbr_*}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 375 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 375 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Constrain the mirror output on clk_mir, 583 ps outside (35% of the period)
set outside [at_mean_arrival clk_mir]
set_output_delay {*}$outside -max 583 [get_ports mir_*]
set_output_delay {*}$outside -min 0 [get_ports mir_*]

# Constrain the actuator samples on clk_act, 16 ns outside
set outside [at_mean_arrival clk_act]
set_input_delay {*}$outside -max 16000 [get_ports act_*]
set_input_delay {*}$outside -min 0 [get_ports act_*]

# Constrain the register interface on clk_apb, 5 ns outside
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set outside [at_mean_arrival clk_apb]
set_input_delay {*}$outside -max 5000 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 5000 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# Constrain the idle scan ports at half the period of their chain's clock
foreach {clock chains} $scan_chains {
  set outside [at_mean_arrival $clock]
  set budget [expr {0.5 * [get_property [get_clocks $clock] period]}]
  set_input_delay {*}$outside -max $budget [scan_ports scan_in $chains]
  set_input_delay {*}$outside -min 0 [scan_ports scan_in $chains]
  set_output_delay {*}$outside -max $budget [scan_ports scan_out $chains]
  set_output_delay {*}$outside -min 0 [scan_ports scan_out $chains]
}

# Bound the crossings and the asynchronous resets
source [file join $constraints_dir crossings.sdc]
