# Macro pin channels

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep global placement off a strip along each macro pin edge, where the read
# and write buses and their hold buffers need room. The blockage is soft, since
# taps stand in the strip and later legalization and repair may use it.
set strip 5.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_x_sum 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x_sum [expr {$pin_x_sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr pins
  }
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {$pin_x_sum / $pins < ([$box xMin] + [$box xMax]) / 2.0} {
    set region [list [expr {$x0 - $strip}] $y0 $x0 $y1]
  } else {
    set region [list $x1 $y0 [expr {$x1 + $strip}] $y1]
  }
  create_blockage -region $region -soft
}
