# Timer settings of the hand-off's timing views, sourced by
# scripts/write_timing_view.tcl, which runs in laypnr.

# laypnr's timer takes two inputs of a gate that carry one signal (on one net,
# or through buffers or gates that they share) as switching together, and
# shortens that gate's early arcs ("Inputs that switch together" in
# report_dcalc). OpenSTA times each input alone. The views take each input
# alone too, so that their hold checks are those of the layout as OpenSTA
# times it, which make check-liberty compares.
set_joint_inputs 0
