# Scan shift mode constraints of sfg_w256

# Name the derivative's SRAM macros for the shared boundary file
set ::sfg_sram_macros {fakeram7_256x256 fakeregfile_128x64}

# Read the shared mode file, from the flow's copy of the folder where it keeps one
set constraints_dir [file join [file dirname [info script]] ..]
if {[info exists ::env(CONSTRAINTS_DIR)]} {
  set constraints_dir $::env(CONSTRAINTS_DIR)
}
source [file join $constraints_dir shift.sdc]
