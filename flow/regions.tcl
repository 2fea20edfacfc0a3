# Lane region

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [keepout_box] keepout_x0 keepout_y0

# Find the middle band between the macro rows on the north and south edges
set band_y0 $die_y0
set band_y1 $die_y1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] <= [[$block getDieArea] yMin]} {
    set band_y0 [expr {max($band_y0, double([$box yMax]) / $dbu)}]
  }
  if {[$box yMax] >= [[$block getDieArea] yMax]} {
    set band_y1 [expr {min($band_y1, double([$box yMin]) / $dbu)}]
  }
}

# Hold the lanes in that band, a bump pitch or more west of the keep-out,
# since cells beside it draw their current from bumps beyond it
set band_x1 [expr {$keepout_x0 - $::env(LANE_KEEPOUT_CLEARANCE)}]
set region [odb::dbRegion_create $block lanes]
odb::dbBox_create $region [expr {round($die_x0 * $dbu)}] [expr {round($band_y0 * $dbu)}] \
  [expr {round($band_x1 * $dbu)}] [expr {round($band_y1 * $dbu)}]
$region setRegionType INCLUSIVE
set lane_cells 0
foreach inst [$block getInsts] {
  if {[string match $::env(LANE_INSTANCES) [$inst getName]]} {
    $region addInst $inst
    incr lane_cells
  }
}
if {$lane_cells == 0} {
  error "lane region: no instance matches $::env(LANE_INSTANCES)"
}
puts [format "Lane region: %d cells in (%.2f, %.2f) to (%.2f, %.2f) um" \
        $lane_cells $die_x0 $band_y0 $band_x1 $band_y1]
