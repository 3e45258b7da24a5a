# Read a layout with one corner's libraries

suppress_message STA 1212

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set macro_names [expr {[info exists ::env(SFG_MACROS)] ? $::env(SFG_MACROS) : {fakeram_256x128 fakeregfile_128x64}}]

# Read every flavour and the level's macros, at the platform's library dates
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach flavour {LVT RVT SLVT} {
  foreach {group date} $dates {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner_tag}_nldm_${date}.lib*]
    if {[llength $found] != 1} {
      error "no single $group $flavour library at $corner_tag"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro $macro_names {
  read_liberty $lib_dir/$macro.lib
}

# Read the technology, cells, macros and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
foreach macro $macro_names {
  read_lef $platform/lef/$macro.lef
}
read_def $layout_def
