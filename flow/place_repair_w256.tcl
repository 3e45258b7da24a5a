# Setup repair after detailed placement

# Repair setup at the slow corner before the placement is judged. Timing-driven
# placement buffers long nets while the cells still overlap, and spreading
# then carries some of its buffers far off their nets: on the first
# placement rebuffer2933 stood at the top edge, 93 um from its load, and the
# path through it missed by 163 ps. Hold waits for the tree.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

source [file join [file dirname [info script]] report_place.tcl]
