# Port buffers

# Keep a buffer at every signal port through the timing repairs that follow.
# Setup repair rebuilt the logic behind fbr_valid and removed its buffer, and
# the sign-off wants a buffer at each port. Clock ports are left to the tree.
set block [ord::get_db_block]
set port_buffer BUFx4_ASAP7_75t_L
set kept 0
set added 0

proc is_buffer {inst} {
  regexp {^BUF} [[$inst getMaster] getName]
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clk_* [$bterm getName]]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }

  # Look for one buffer that the input drives, or that drives the output, alone
  set buffered [expr {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]}]
  set buffer [expr {$buffered ? [[lindex $iterms 0] getInst] : ""}]

  if {$buffered} {
    incr kept
  } else {
    set name port_[regsub -all {[][]} [$bterm getName] _]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name $name -net_name $name]
    set buffer [$block findInst [get_full_name $buffer]]
    incr added
  }
  set_dont_touch [$buffer getName]
}
puts "port_buffers: $kept port buffers kept, $added added"
