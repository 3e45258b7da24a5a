# Keep-out and scan flops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Mark the PLL keep-out at the northeast corner of the die
lassign $::env(SFG_KEEPOUT) keepout_width keepout_height
set keepout_x0 [expr {[$die xMax] - round($keepout_width * $dbu)}]
set keepout_y0 [expr {[$die yMax] - round($keepout_height * $dbu)}]
set keepout_x1 [$die xMax]
set keepout_y1 [$die yMax]
puts "floorplan: keep-out ([expr {$keepout_x0 / double($dbu)}], [expr {$keepout_y0 / double($dbu)}])\
  to ([expr {$keepout_x1 / double($dbu)}], [expr {$keepout_y1 / double($dbu)}])"

# Cut the rows that reach into it, so that no tap or cell lands there
set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y0 || [$box xMax] <= $keepout_x0} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set sites [expr {($keepout_x0 - $row_x) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient $direction $sites $spacing
  }
  incr cut_rows
}
puts "floorplan: $cut_rows rows cut at the keep-out"

# Block placement there, and routing on M1 to M5
odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
set tech [ord::get_db_tech]
foreach layer_name {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}

source [file join [file dirname [info script]] scan_swap.tcl]
