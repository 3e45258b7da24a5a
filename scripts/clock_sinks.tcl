# Clock arrivals at one corner

set corner $::env(CHECK_CORNER)
set out_file $::env(CHECK_OUT)
puts "clock_sinks: $corner corner, $::env(CHECK_DEF)"
set layout_def $::env(CHECK_DEF)
source [file join [file dirname [info script]] read_layout.tcl]

# Find out whether the signal nets are routed
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Annotate parasitics: the sign-off extraction, an own extraction of routed wires, or a placement estimate
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne "" && [file exists $spef]} {
  set parasitics "sign-off extraction $spef"
  read_spef $spef
} elseif {$routed} {
  set parasitics "extraction of the routed wires"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef [file rootname $out_file].spef
  read_spef [file rootname $out_file].spef
} else {
  set parasitics "placement estimate"
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
puts "clock_sinks: parasitics from $parasitics"

# Read the functional constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# Time the tree without the OCV derates, which belong to slack and not to the tree's figures
unset_timing_derate

# Find the registers on port paths: every register that an interface input
# reaches or that reaches an interface output, through logic alone. The worst
# path alone would name the reset synchronizers, which gate every output.
set port_registers {}
set inputs [get_ports -quiet -filter "direction == input" {fbi_* fbo_* fbr_* act_* apb_*}]
set outputs [get_ports -quiet -filter "direction == output" {fbi_* fbo_* fbr_* mir_* apb_*}]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
  if {![get_property $pin is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
puts "clock_sinks: [dict size $port_registers] registers on port paths"

set stream [open $out_file w]
puts $stream "# corner $corner ($corner_tag), parasitics from $parasitics"
puts $stream "pin\tclock\tkind\tport\tarrival_ps"
set unclocked 0
foreach clock {clk_core clk_mir clk_apb clk_act} {
  # Count from the clock pin of the block, not from the driver outside it
  set port_arrival [get_property [sta::find_pin $clock] arrival_max_rise]
  if {$port_arrival eq "" || $port_arrival eq "INF"} {
    set port_arrival 0.0
  }

  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    dict set sinks [get_full_name $pin] [list $pin [expr {[string match fake* $master] ? "macro" : "flop"}]]
  }

  # Add the ping-pong write clocks, which have no timing check of their own
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"]] {
    if {[get_property $pin is_clock] && ![dict exists $sinks [get_full_name $pin]]
        && $clock in [lmap found [get_property $pin clocks] { get_full_name $found }]} {
      dict set sinks [get_full_name $pin] [list $pin macro_clock]
    }
  }

  dict for {name sink} $sinks {
    lassign $sink pin kind
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      incr unclocked
      set arrival nan
    } else {
      set arrival [format %.2f [expr {$arrival - $port_arrival}]]
    }
    set on_port [dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]
    puts $stream "$name\t$clock\t$kind\t$on_port\t$arrival"
  }
  puts "clock_sinks: $clock, [dict size $sinks] sinks"
}
close $stream
puts "clock_sinks: wrote $out_file, $unclocked sinks without an arrival"
