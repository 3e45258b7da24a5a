# Round half to even in the filter

# Sourced by flow/eco.tcl in its first round, after the fillers are removed.
# Synthesis kept no sum bits below bit 10 of the filter's total, since the
# release never read them, so the tie detect works from the two rows that the
# final adder takes. Their sum is 0 modulo 1024 exactly when every bit of
# a XOR b equals bit i-1 of a OR b (bit -1 counting as 0), which needs no carry.
# The flops give both rows inverted (QN), which leaves a XOR b as it is and
# turns a OR b into a NAND.

set block [ord::get_db_block]
set eco_cells {}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco1: no master $name"
  }
  return $master
}

proc eco_output {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Add a gate next to a place, with its inputs on nets and a new output net
proc eco_gate {name master_name inputs output location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [eco_master $master_name] $name]
  if {$inst eq "NULL"} {
    error "eco1: could not add $name"
  }
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block "${name}_y"]
  [$inst findITerm $output] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $name
  return $net
}

proc eco_flop_output {register} {
  set inst [[ord::get_db_block] findInst "$register\$_DFF_P_"]
  if {$inst eq "NULL"} {
    error "eco1: no flop $register"
  }
  return [eco_output $inst QN]
}

for {set colour 0} {$colour < 3} {incr colour} {
  set prefix "u_filter.eco1_tie_$colour"

  # Find the LSB flop of the colour, and the gate in front of it that takes bit 10 of the total
  set lsb [$block findInst "u_filter.px_data\[[expr {10 * $colour}]\]\$_DFF_P_"]
  if {$lsb eq "NULL"} {
    error "eco1: no px_data LSB flop for colour $colour"
  }
  set location [$lsb getLocation]
  set select [[[eco_output $lsb D] getFirstOutput] getInst]
  set sum10 [eco_flop_output "u_filter.partial_sum\[$colour\]\[10\]"]
  set carry10 [eco_flop_output "u_filter.partial_carry\[$colour\]\[10\]"]
  set bit10_pin ""
  foreach iterm [$select getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set driver_nets {}
    foreach driver_iterm [$driver getITerms] {
      lappend driver_nets [$driver_iterm getNet]
    }
    if {[lsearch $driver_nets $sum10] >= 0 && [lsearch $driver_nets $carry10] >= 0} {
      lappend bit10_pin $iterm
    }
  }
  if {[llength $bit10_pin] != 1} {
    error "eco1: found [llength $bit10_pin] inputs of [$select getName] that take bit 10, not one"
  }
  set bit10 [$bit10_pin getNet]
  puts "eco1: colour $colour LSB flop [$lsb getName], bit 10 [$bit10 getName] into [$select getName]/[[$bit10_pin getMTerm] getName]"

  # Compare bit i of a XOR b with bit i-1 of a OR b
  set mismatches {}
  for {set bit 0} {$bit < 10} {incr bit} {
    set sum [eco_flop_output "u_filter.partial_sum\[$colour\]\[$bit\]"]
    set carry [eco_flop_output "u_filter.partial_carry\[$colour\]\[$bit\]"]
    set differ [eco_gate "${prefix}_differ_$bit" XOR2x1_ASAP7_75t_L [list A $sum B $carry] Y $location]
    if {$bit == 0} {
      lappend mismatches $differ
    } else {
      lappend mismatches [eco_gate "${prefix}_mismatch_$bit" XOR2x1_ASAP7_75t_L \
        [list A $differ B $either] Y $location]
    }
    if {$bit < 9} {
      set either [eco_gate "${prefix}_either_$bit" NAND2x1_ASAP7_75t_L [list A $sum B $carry] Y $location]
    }
  }

  # Any mismatch means the fraction is not 0, so bit 10 passes
  set low [eco_gate "${prefix}_any_low" OR5x1_ASAP7_75t_L \
    [list A [lindex $mismatches 0] B [lindex $mismatches 1] C [lindex $mismatches 2] \
      D [lindex $mismatches 3] E [lindex $mismatches 4]] Y $location]
  set high [eco_gate "${prefix}_any_high" OR5x1_ASAP7_75t_L \
    [list A [lindex $mismatches 5] B [lindex $mismatches 6] C [lindex $mismatches 7] \
      D [lindex $mismatches 8] E [lindex $mismatches 9]] Y $location]
  $bit10_pin disconnect
  set even [eco_gate "${prefix}_lsb" OA21x2_ASAP7_75t_L [list A1 $low A2 $high B $bit10] Y $location]
  $bit10_pin connect $even
}

puts "eco1: added [llength $eco_cells] cells"
