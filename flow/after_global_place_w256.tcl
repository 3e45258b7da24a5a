# After global placement

# Stitch the scan chains, then add the spare cell groups, which stay off the chains
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spare_cells_w256.tcl]
