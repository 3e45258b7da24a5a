# Macro path report

# Report the worst paths out of and into the SRAM macros at both corners.
# The read paths start at the macro clock pins, the write side ends at the
# macro inputs, which carry the macros' own setup and hold.
proc report_macro_paths {title} {
  set line_stores [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
  set ping_pong [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
  set groups [list \
    line_store_read [list -from $line_stores] \
    line_store_inputs [list -to [get_pins -of_objects $line_stores -filter "direction == input"]] \
    ping_pong_read [list -from [get_pins -of_objects $ping_pong -filter "name == rclk"]] \
    ping_pong_write_inputs [list -to [get_pins -of_objects $ping_pong -filter "name =~ w*_in*"]] \
    ping_pong_read_inputs [list -to [get_pins -of_objects $ping_pong -filter "name =~ r*_in*"]]]

  foreach {group selection} $groups {
    foreach {corner delay} {slow max fast max slow min fast min} {
      set paths [find_timing_paths {*}$selection -path_delay $delay -corner $corner]
      if {[llength $paths] == 0} {
        puts "$title: $group $corner [expr {$delay eq {max} ? {setup} : {hold}}] no paths"
        continue
      }
      set path [lindex $paths 0]
      puts [format "%s: %s %s %s slack %.1f ps at %s" $title $group $corner \
        [expr {$delay eq {max} ? {setup} : {hold}}] [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }

  # Count the macro inputs that miss hold, and those that the hold repair pads
  set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.0}]
  set misses 0
  set padded 0
  foreach pin [get_pins -of_objects [concat $line_stores $ping_pong] -filter "direction == input"] {
    set slack ""
    foreach property {slack_min_rise slack_min_fall} {
      set value [get_property $pin $property]
      if {$value ne "" && ($slack eq "" || $value < $slack)} {
        set slack $value
      }
    }
    if {$slack eq ""} {
      continue
    }
    if {$slack < 0} {
      incr misses
    }
    if {$slack < $margin} {
      incr padded
    }
  }
  puts "$title: $misses macro inputs miss hold, $padded under the hold margin of $margin ps"
}
