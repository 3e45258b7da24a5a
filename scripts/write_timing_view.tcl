# Block timing view at one corner

set corner $::env(VIEW_CORNER)
set layout_def $::env(VIEW_DEF)
set out_dir $::env(VIEW_DIR)
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : "sfg"}]
puts "write_timing_view: $corner corner, $layout_def"
source [file join [file dirname [info script]] read_layout.tcl]
set_thread_count $::env(VIEW_THREADS)

# The router's timer settings for the view: each input of a gate timed alone, as
# OpenSTA times the layout (see the settings file for why)
if {![info exists ::env(VIEW_TIMER_SETTINGS)] || ![file readable $::env(VIEW_TIMER_SETTINGS)]} {
  error "write_timing_view: no timer settings file in VIEW_TIMER_SETTINGS"
}
source $::env(VIEW_TIMER_SETTINGS)

read_spef $::env(VIEW_SPEF)

# Read the functional constraints without the port drivers, which the integrating level supplies itself.
# The setup and hold arcs keep the constraints' 5% derates, because the chip's cell derates do not
# scale check arcs. Clock-to-output arcs come without them and take the chip's own.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The view's writer follows no arc that starts at an output pin (CON to SN in the
# kit's adders), which left the slow view's setup of fbi_valid 9.7 ps short on
# release 2.0. Give each direct arc the delay through that pin where it is longer,
# or shorter for the early delay, so that the writer times what the timer does.

# Return the longest or shortest delay of the arcs between two edges
proc arc_extreme {edges from_edge to_edge index pick} {
  set found {}
  foreach edge $edges {
    foreach arc [$edge timing_arcs] {
      if {[$arc from_edge] eq $from_edge && [$arc to_edge] eq $to_edge} {
        lappend found [lindex [$edge arc_delays $arc] $index]
      }
    }
  }
  if {![llength $found]} {
    return ""
  }
  return [tcl::mathfunc::$pick {*}$found]
}

# Find the cell types with an arc from one output pin to another
set examples [dict create]
foreach instance [get_cells -hierarchical *] {
  dict set examples [get_property $instance ref_name] $instance
}
set chains {}
dict for {type instance} $examples {
  foreach edge [get_timing_edges -of_objects $instance] {
    set from [get_property $edge from_pin]
    set to [get_property $edge to_pin]
    if {[get_property $from direction] eq "output" && [get_property $to direction] eq "output"} {
      lappend chains [list $type [get_property $from lib_pin_name] [get_property $to lib_pin_name]]
    }
  }
}
set chains [lsort -unique $chains]

# Collect every delay through the output pin first, since each delay set makes the
# next read recompute the whole design. An arc keeps its own delay where only the
# other input edge reaches the output pin.
set folds {}
set instances 0
foreach chain $chains {
  lassign $chain type middle output
  foreach instance [get_cells -hierarchical -filter "ref_name == $type" *] {
    set name [get_full_name $instance]
    set onward [get_timing_edges -from $name/$middle -to $name/$output]
    set inputs [lsort -unique [lmap edge [get_timing_edges -to $name/$middle] {
      get_full_name [get_property $edge from_pin]
    }]]
    foreach input $inputs {
      set first [get_timing_edges -from $input -to $name/$middle]
      set direct [get_timing_edges -from $input -to $name/$output]
      if {![llength $direct]} {
        error "$type has no direct arc from [get_property [get_pins $input] lib_pin_name] to $output"
      }
      foreach edge $direct {
        foreach arc [$edge timing_arcs] {
          set from_edge [$arc from_edge]
          set to_edge [$arc to_edge]
          set delays [$edge arc_delays $arc]
          foreach {index pick min_max} {0 min min 1 max max} {
            set through ""
            foreach middle_edge {^ v} {
              set in [arc_extreme $first $from_edge $middle_edge $index $pick]
              set out [arc_extreme $onward $middle_edge $to_edge $index $pick]
              if {$in ne "" && $out ne ""} {
                set sum [expr {$in + $out}]
                set through [expr {$through eq "" ? $sum : [tcl::mathfunc::$pick $through $sum]}]
              }
            }
            set own [lindex $delays $index]
            if {$through ne "" && [tcl::mathfunc::$pick $own $through] != $own} {
              lappend folds [list $edge $arc $min_max $through]
            }
          }
        }
      }
    }
    incr instances
  }
}

# Set them on the direct arcs
set scene [sta::cmd_scene]
foreach fold $folds {
  lassign $fold edge arc min_max delay
  sta::set_arc_delay $edge $arc $scene $min_max $delay
}
puts "write_timing_view: [llength $folds] arc delays through an output pin, on $instances cells of [llength $chains] types"

# Write the block's model
write_timing_model -library_name ${view_name}_$corner -cell_name $view_name $out_dir/${view_name}_$corner.lib.raw

# Replace the writer's first line with one that names the make target, so that equal layouts give equal files
set source [open $out_dir/${view_name}_$corner.lib.raw]
set text [read $source]
close $source
if {[string match "/\* generated-by*" $text]} {
  set text [string range $text [expr {[string first "\n" $text] + 1}] end]
}
set view [open $out_dir/${view_name}_$corner.lib w]
puts -nonewline $view "/* Timing view of $view_name at the $corner corner, written by make handoff */\n$text"
close $view
file delete $out_dir/${view_name}_$corner.lib.raw
puts "write_timing_view: wrote $out_dir/${view_name}_$corner.lib"
