# Scan shift mode constraints

# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

# Find the shared files beside this one, or where the flow keeps them when it reads a copy
set constraints_dir [file dirname [info script]]
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(CONSTRAINTS_DIR)
}

# Create the 100 MHz shift clock on every clock port
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_mir -period 10000 [get_ports clk_mir]
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
create_clock -name clk_act -period 10000 [get_ports clk_act]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The tester holds scan_en high while it shifts, so every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]
# The tester holds scan_mode high for the whole test, which keeps every domain out of reset.
set_case_analysis 1 [get_ports scan_mode]

# Set drivers, loads and derates
source [file join $constraints_dir boundary.sdc]

# Load the port budget helper
source /opt/signoff/sdc.tcl

# The scan flops keep their setup arc on D, so the functional ports are timed at
# half the shift period on their own interface clocks.
set half_period 5000

# Constrain the frame-buffer streams on clk_core
set stream_inputs [get_ports -filter "direction == input" {fbi_* fbo_* fbr_*}]
set stream_outputs [get_ports -filter "direction == output" {fbi_* fbo_* fbr_*}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max $half_period $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max $half_period $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Constrain the mirror output on clk_mir
set outside [at_mean_arrival clk_mir]
set_output_delay {*}$outside -max $half_period [get_ports mir_*]
set_output_delay {*}$outside -min 0 [get_ports mir_*]

# Constrain the actuator samples on clk_act
set outside [at_mean_arrival clk_act]
set_input_delay {*}$outside -max $half_period [get_ports act_*]
set_input_delay {*}$outside -min 0 [get_ports act_*]

# Constrain the register interface on clk_apb
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set outside [at_mean_arrival clk_apb]
set_input_delay {*}$outside -max $half_period $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max $half_period $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# The scan ports reach the tester through the pad ring with no logic between,
# so 3 ns of the shift period covers the pads and the tester's skew outside.
set scan_budget 3000

# Constrain the scan ports on their chain's clock
foreach {clock chains} $scan_chains {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $scan_budget [scan_ports scan_in $chains]
  set_input_delay {*}$outside -min 0 [scan_ports scan_in $chains]
  set_output_delay {*}$outside -max $scan_budget [scan_ports scan_out $chains]
  set_output_delay {*}$outside -min 0 [scan_ports scan_out $chains]
}

# Bound the crossings and the asynchronous resets
source [file join $constraints_dir crossings.sdc]
