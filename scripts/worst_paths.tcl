# Worst paths of one mode at one corner

set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set checks $::env(PATHS_CHECKS)
set count $::env(PATHS_COUNT)
set out_file $::env(PATHS_OUT)
puts "worst_paths: $mode mode, $corner corner, $::env(PATHS_DEF)"

# List the corner's libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set macro_names [expr {[info exists ::env(SFG_MACROS)] ? $::env(SFG_MACROS) : {fakeram_256x128 fakeregfile_128x64}}]
set libraries {}
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach flavour {LVT RVT SLVT} {
  foreach {group date} $dates {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner_tag}_nldm_${date}.lib*]
    if {[llength $found] != 1} {
      error "no single $group $flavour library at $corner_tag"
    }
    lappend libraries [lindex $found 0]
  }
}
foreach macro $macro_names {
  lappend libraries $lib_dir/$macro.lib
}

# Read the sign-off's own copy of a view wherever it keeps one. Its sequential
# views drop the condition on the clock gate's CLK to GCLK fall arc. With the
# kit's condition no rising edge passes the gates in shift mode, so the
# registers behind them lose their checks.
set liberty_copies $::env(PATHS_LIBERTY)
if {![file isdirectory $liberty_copies]} {
  error "no sign-off library folder $liberty_copies"
}
set copied 0
foreach library $libraries {
  set copy [file join $liberty_copies [string trimleft $library /]]
  if {[file exists $copy]} {
    set library $copy
    incr copied
  }
  read_liberty $library
}
puts "worst_paths: [llength $libraries] library views, $copied of them the sign-off's copies"

# Read the technology, cells, macros and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
foreach macro $macro_names {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PATHS_DEF)

# Annotate the sign-off extraction
set spef $::env(PATHS_SPEF)
if {![file exists $spef]} {
  error "no parasitics $spef"
}
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "cannot read the parasitic annotation report"
}
puts "worst_paths: parasitics from $spef, $unannotated drivers unannotated"

# Read the mode with the tree built, and time as the sign-off does
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_cmd_units -time ps -capacitance fF

# Name a path's end as the reports do: the port, or the cell of a register pin
proc owner {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

proc clock_name {clock} {
  if {$clock in {"" NULL}} {
    return -
  }
  return [get_name $clock]
}

# Write one line a path end, and count the ends of each clock
proc write_paths {stream check path_ends} {
  global per_clock
  foreach path_end $path_ends {
    set clock [clock_name [get_property $path_end endpoint_clock]]
    if {[$path_end is_path_delay]} {
      set group "path delay"
    } elseif {[$path_end is_gated_clock]} {
      set group "gated clock"
    } else {
      set group $clock
    }
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    puts $stream [join [list $check $group $clock [clock_name [get_property $path_end startpoint_clock]] \
      [format %.3f [get_property $path_end slack]] [owner $start_pin] [owner $end_pin] \
      [get_full_name $start_pin] [get_full_name $end_pin]] \t]
    dict incr per_clock $clock
  }
}

set stream [open $out_file w]
puts $stream "# mode $mode, corner $corner ($corner_tag), def $::env(PATHS_DEF), spef $spef"
puts $stream "check\tgroup\tclock\tlaunch_clock\tslack_ps\tstart\tend\tstart_pin\tend_pin"
set clocks [lmap clock [all_clocks] { get_name $clock }]
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
if {[llength $macros] == 0} {
  error "no macros in the layout"
}
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  set worst [worst_slack -$side]
  puts "worst_paths: $check, worst slack [format %.2f $worst] ps"
  puts $stream "# worst $check $worst"

  # Write the worst path to every endpoint, by group
  set per_clock [dict create]
  write_paths $stream $check [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]

  # Add the worst path from the macros to each endpoint, which a worse path from a register can hide.
  # A new search frees the path ends of the last one, so each list is written before the next search.
  write_paths $stream $check [find_timing_paths -path_delay $side -from $macros -group_path_count 10000000 -endpoint_path_count 1]

  # Keep the full reports of the worst paths of each clock beside the table
  set report [file rootname $out_file]_$check.rpt
  file delete $report
  foreach clock $clocks {
    if {![dict exists $per_clock $clock]} {
      close $stream
      file delete $out_file
      error "no $check path ends on $clock"
    }
    puts "worst_paths: $check, $clock, [dict get $per_clock $clock] path ends"
    report_checks -path_delay $side -to [get_clocks $clock] -group_path_count $count \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  }
}
close $stream
puts "worst_paths: wrote $out_file"
