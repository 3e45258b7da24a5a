# Synthesis script

# The Makefile passes the design and the run's folders in the environment.
set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_DIR)
set netlist $::env(SYNTH_NETLIST)
set sdc_file $::env(SYNTH_SDC)
set helper_dir $::env(SYNTH_SDC_HELPER_DIR)
set rtl_files $::env(SYNTH_RTL)
set parameters $::env(SYNTH_PARAMETERS)
set resets $::env(SYNTH_RESETS)
set platform_dir $::env(ASAP7_PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set flavours $::env(ASAP7_VT)
set macros $::env(SYNTH_MACROS)
set dont_use $::env(SYNTH_DONT_USE)
set effort $::env(SYNTH_EFFORT)

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, first flavour first, since the first file sets the units
foreach flavour $flavours {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}

# Read the macros' typical views last, as they are in ns and pF
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Read the technology and cell views, for wire loads and cell sizes
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  set tag [string range $flavour 0 end-2]
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}

# Take the layout flow's wire values
flow_source $platform_dir/setRC.tcl

# Keep out the platform's barred cells and the flops without a scan twin
set_dont_use $dont_use

# Name the reset ports, one for each clock domain
set_reset_inputs $resets

# Keep every register under its RTL name and polarity, for the equivalence proofs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms

# Read the RTL with the chosen sizing parameters
set rtl_options {}
foreach parameter $parameters {
  lappend rtl_options -parameter $parameter
}
read_rtl -top $top {*}$rtl_options {*}$rtl_files

# Constrain for the functional mode
read_sdc -read_dir $helper_dir $sdc_file

# Synthesize and keep the inner stages for the equivalence checker
file delete -force $out_dir/stages
synthesize -effort $effort -stages $out_dir/stages

# Write the netlist and its reports
write_netlist $netlist
report_results > $out_dir/$top.results.txt
report_cell_usage > $out_dir/$top.cells.txt
report_estimate > $out_dir/$top.estimate.txt
report_checks -path_count 20 > $out_dir/$top.timing.txt
report_memories > $out_dir/$top.memories.txt
report_self_check > $out_dir/$top.self_check.txt
write_register_record $out_dir/$top.registers.tsv
