# Macro placement of sfg_w256

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

proc snap_to_site {x origin} {
  return [expr {$origin + ceil(($x - $origin) / 0.054 - 1e-6) * 0.054}]
}

# Find the line-store and ping-pong macros by name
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
set ram_count 0
dict for {store words} $line_stores {
  incr ram_count [dict size $words]
}
if {[dict size $line_stores] != 4 || $ram_count != 8 || [dict size $ping_pong] != 4} {
  error "macros: expected 8 line-store macros in 4 stores and 4 ping-pong macros"
}

set ram_width [ord::dbu_to_microns [$ram_master getWidth]]
set ram_height [ord::dbu_to_microns [$ram_master getHeight]]
set pp_width [ord::dbu_to_microns [$pp_master getWidth]]
set pp_height [ord::dbu_to_microns [$pp_master getHeight]]

# Each line store is one pair of macros facing its channel with both pin
# edges, and a row holds two pairs with a gap between them
set channel $::env(SFG_RAM_CHANNEL)
set pair_gap $::env(SFG_PAIR_GAP)
set pair_width [expr {2 * $ram_width + $channel}]
set row_width [expr {2 * $pair_width + $pair_gap}]

# The rows end just west of the keep-out, as in release 3.2
lassign $::env(SFG_KEEPOUT) keepout_width keepout_height
set keepout_x0 [expr {$die_x1 - $keepout_width}]
set keepout_y0 [expr {$die_y1 - $keepout_height}]
set keepout_gap 2.0
set row_x0 [snap_to_site [expr {$keepout_x0 - $keepout_gap - $row_width}] $core_x0]
if {$row_x0 - $core_x0 < 30.0} {
  puts "Warning: macros: west zone only [format %.1f [expr {$row_x0 - $core_x0}]] um wide"
}

proc place_ram {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# North row: line stores 0 and 1, west to east, read data at the bottom towards the band.
# South row: line store 3 under 0 and line store 2 under 1, flipped so read data faces the band.
set north_y [expr {$core_y1 - $ram_height - 0.05}]
set south_y $core_y0
set north_stores {0 1}
set south_stores {3 2}
set left_x $row_x0
set gaps {}
for {set pair 0} {$pair < 2} {incr pair} {
  set right_x [snap_to_site [expr {$left_x + $ram_width + $channel}] $core_x0]

  set north [dict get $line_stores [lindex $north_stores $pair]]
  place_ram [dict get $north 0] $left_x $north_y MY
  place_ram [dict get $north 1] $right_x $north_y R0

  set south [dict get $line_stores [lindex $south_stores $pair]]
  place_ram [dict get $south 0] $left_x $south_y R180
  place_ram [dict get $south 1] $right_x $south_y MX

  puts [format "macros: line stores %s and %s at x %.3f, channel %.3f to %.3f" \
    [lindex $north_stores $pair] [lindex $south_stores $pair] $left_x \
    [expr {$left_x + $ram_width}] $right_x]
  lappend gaps [expr {$right_x + $ram_width}]
  set left_x [snap_to_site [expr {$right_x + $ram_width + $pair_gap}] $core_x0]
}
set row_x1 [expr {$right_x + $ram_width}]
puts [format "macros: line-store rows from x %.3f to %.3f, channels of %.2f um, gap between pairs %.3f to %.3f" \
  $row_x0 $row_x1 $channel [lindex $gaps 0] [expr {$row_x1 - $pair_width}]]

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

# Keep the global placer out of the pair channels, whose horizontal tracks
# the macro pins need. The blockages are soft, so legalization and repair
# may still use the channel rows.
set channels 0
dict for {store words} $line_stores {
  set left_box [[dict get $words 0] getBBox]
  set right_box [[dict get $words 1] getBBox]
  set blockage [odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]]
  $blockage setSoft
  incr channels
}
puts "macros: soft placement blockages over $channels channels"
