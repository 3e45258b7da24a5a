# Macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set site_width 0.054

proc snap_to_site {x origin} {
  return [expr {$origin + ceil(($x - $origin) / 0.054 - 1e-6) * 0.054}]
}

# Find the line-store and ping-pong macros by master and name
set line_stores [dict create]
set ping_pong [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_ls(\d)[./]u_ram(\d)[./]u_macro$} $name -> store word]} {
    dict set line_stores $store $word $inst
    set ram_master $master
  } elseif {[regexp {^u_readout[./]u_pp(\d)[./]u_macro$} $name -> index]} {
    dict set ping_pong $index $inst
    set pp_master $master
  } else {
    error "macros: $name ([$master getName]) has no place in the floorplan"
  }
}
if {[dict size $line_stores] != 4 || [dict size $ping_pong] != 4} {
  error "macros: expected 16 line-store and 4 ping-pong macros"
}

set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
set pp_width [ord::dbu_to_microns [$pp_master getWidth]]
set pp_height [ord::dbu_to_microns [$pp_master getHeight]]

# Each pair faces a channel with its pin edges, and pairs stand back to back.
# Abutting macros break the M4 spacing rule between their full-size
# obstructions, so back-to-back pairs keep a gap of ten sites.
set channel $::env(SFG_RAM_CHANNEL)
set pair_gap 0.54
set pair_width [expr {2 * $ram_width + $channel}]
set row_width [expr {4 * $pair_width + 3 * $pair_gap}]

# The north row ends just west of the keep-out, which sets the row origin
lassign $::env(SFG_KEEPOUT) keepout_width keepout_height
set keepout_x0 [expr {$die_x1 - $keepout_width}]
set keepout_y0 [expr {$die_y1 - $keepout_height}]
set keepout_gap 2.0
set row_x0 [snap_to_site [expr {$keepout_x0 - $keepout_gap - $row_width}] $core_x0]
if {$row_x0 - $core_x0 < 40.0} {
  puts "Warning: macros: west zone only [format %.1f [expr {$row_x0 - $core_x0}]] um wide"
}

proc place_ram {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# North row: line stores 0 and 1, west to east, read data at the bottom towards the band.
# South row: line store 3 under 0 and line store 2 under 1, flipped so read data faces the band.
# place_macro puts the pins on tracks, which can move a macro by up to half a track
set north_y [expr {$core_y1 - $ram_height - 0.05}]
set south_y $core_y0
set north_stores {0 1}
set south_stores {3 2}
set left_x $row_x0
for {set pair 0} {$pair < 4} {incr pair} {
  set right_x [snap_to_site [expr {$left_x + $ram_width + $channel}] $core_x0]
  set store_slot [expr {$pair / 2}]
  set left_word [expr {2 * ($pair % 2)}]
  set right_word [expr {$left_word + 1}]

  set north [dict get $line_stores [lindex $north_stores $store_slot]]
  place_ram [dict get $north $left_word] $left_x $north_y MY
  place_ram [dict get $north $right_word] $right_x $north_y R0

  set south [dict get $line_stores [lindex $south_stores $store_slot]]
  place_ram [dict get $south $left_word] $left_x $south_y R180
  place_ram [dict get $south $right_word] $right_x $south_y MX
  set left_x [snap_to_site [expr {$right_x + $ram_width + $pair_gap}] $core_x0]
}
set row_x1 [expr {$right_x + $ram_width}]
puts "macros: line-store rows from x [format %.3f $row_x0] to [format %.3f $row_x1],\
  channels of [format %.2f $channel] um"

# Ping-pong column east of the rows, below the keep-out, pins facing east
set column_height [expr {4 * $pp_height}]
set column_y0 [expr {($core_y0 + $keepout_y0 - $column_height) / 2.0}]
set column_y0 [expr {$core_y0 + round(($column_y0 - $core_y0) / 0.27) * 0.27}]
set column_x [snap_to_site [expr {$row_x1 + 0.054}] $core_x0]
for {set index 0} {$index < 4} {incr index} {
  set y [expr {$column_y0 + (3 - $index) * $pp_height}]
  place_ram [dict get $ping_pong $index] $column_x $y MY
}
puts "macros: ping-pong column at x [format %.3f $column_x], y [format %.3f $column_y0]\
  to [format %.3f [expr {$column_y0 + $column_height}]], [format %.1f [expr {$core_x1 - $column_x - $pp_width}]] um\
  to the east edge"

# Keep the global placer out of the pair channels. Cells placed there took
# the horizontal tracks that the macro pins need, and global routing
# overflowed at the channel mouths. Legalization and repair may still use
# the channel rows, since the blockages are soft.
set channels 0
dict for {store words} $line_stores {
  foreach {left_word right_word} {0 1 2 3} {
    set left_box [[dict get $words $left_word] getBBox]
    set right_box [[dict get $words $right_word] getBBox]
    set blockage [odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]]
    $blockage setSoft
    incr channels
  }
}
puts "macros: soft placement blockages over $channels channels"
