# Process monitor keep-out

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
lassign [keepout_box] x0 y0 x1 y1
puts "Keep-out: ($x0, $y0) to ($x1, $y1) um"

# Block cell placement
create_blockage -region [list $x0 $y0 $x1 $y1]

# Shorten the rows that run into the keep-out, and the row just below it,
# whose top rail would lie half inside the keep-out and be cut away
set keepout_x0 [expr {round($x0 * $dbu)}]
set keepout_y0 [expr {round($y0 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $keepout_y0 || [$box xMax] <= $keepout_x0} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  lassign [$row getOrigin] origin_x origin_y
  set orient [$row getOrient]
  set sites [expr {($keepout_x0 - $origin_x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites [$site getWidth]
}

# Obstruct every metal layer for signal routing and block power
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  odb::dbObstruction_create $block $layer $keepout_x0 $keepout_y0 \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
