# Block boundary and derates

# Drive every input, clocks included, from a BUFx4 of the neighbouring block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# Load every output with about 20 um of wire and a BUFx4 input at the neighbour
set_load 5 [all_outputs]

# Derate cells and nets by 5% for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays take 10% either
# way. A level with other macros names them before this file is sourced.
if {![info exists ::sfg_sram_macros]} {
  set ::sfg_sram_macros {fakeram_256x128 fakeregfile_128x64}
}
foreach macro $::sfg_sram_macros {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# List the scan chains by clock, since no chain mixes clocks
set scan_chains {
  clk_core {0 1 2 3 4 5 6 7 8 9 10 11 12}
  clk_mir {13}
  clk_apb {14}
  clk_act {15}
}

# Return the bits of a scan port for the given chains
proc scan_ports {port chains} {
  get_ports [lmap chain $chains { format {%s[%d]} $port $chain }]
}
