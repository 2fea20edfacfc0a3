# Clock tree preparation

set block [ord::get_db_block]

# Check the scan enable buffer tree
proc scan_tree_walk {net depth} {
  upvar #0 scan_tree scan_tree
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr sinks
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      dict incr scan_tree buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          scan_tree_walk [$output getNet] [expr {$depth + 1}]
        }
      }
    } else {
      dict incr scan_tree sinks
      dict set scan_tree depth [expr {max([dict get $scan_tree depth], $depth)}]
    }
  }
  dict set scan_tree fanout [expr {max([dict get $scan_tree fanout], $sinks)}]
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "clock tree preparation: no net scan_en"
}
set ::scan_tree [dict create buffers 0 sinks 0 depth 0 fanout 0]
scan_tree_walk $scan_enable 0
puts [format "scan_en tree: %d buffers, %d sinks, depth %d, largest fanout %d" \
        {*}[dict values $::scan_tree]]
if {[dict get $::scan_tree buffers] == 0 || [dict get $::scan_tree fanout] > $::env(SCAN_ENABLE_MAX_FANOUT)} {
  error "clock tree preparation: scan_en has no buffer tree within a fanout of $::env(SCAN_ENABLE_MAX_FANOUT)"
}

# Move each clock gate to the middle of its registers. Placement puts a gate
# beside its enable logic, up to 150 um from the registers it clocks, and the
# tree builder then cannot balance the gated branch against the rest.
set dbu [$block getDbUnitsPerMicron]
set moved 0
set distance 0.0
foreach inst [$block getInsts] {
  if {![string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  set pending [list [[$inst findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[string match BUF* [[$sink getMaster] getName]]} {
        lappend pending [[$sink findITerm Y] getNet]
        continue
      }
      lassign [$sink getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr sinks
    }
  }
  if {$sinks == 0} {
    continue
  }
  lassign [$inst getLocation] old_x old_y
  set new_x [expr {round($sum_x / $sinks)}]
  set new_y [expr {round($sum_y / $sinks)}]
  set distance [expr {$distance + (abs($new_x - $old_x) + abs($new_y - $old_y)) / double($dbu)}]
  $inst setLocation $new_x $new_y
  incr moved
}

# Put the lite clock mux beside the two clock ports. Placement left it 110 um from them
# along the die's edge, so the lite_clk root crossed an SRAM's edge, and one global route
# priced that wire at 193 ps, which the post-route ECO could not take back.
set port_x 0.0
set port_y 0.0
foreach port_name {clk lite_clk} {
  set box [[$block findBTerm $port_name] getBBox]
  set port_x [expr {$port_x + ([$box xMin] + [$box xMax]) / 4.0}]
  set port_y [expr {$port_y + ([$box yMin] + [$box yMax]) / 4.0}]
}
set core [$block getCoreArea]
set mux_x [expr {round(min(max($port_x, [$core xMin]), [$core xMax]))}]
set mux_y [expr {round(min(max($port_y, [$core yMin]), [$core yMax]))}]
regsub {\.[^.]*$} $::env(LITE_CLOCK_MUX) "" mux_prefix
set mux_cells 0
foreach inst [$block getInsts] {
  if {[string first "$mux_prefix." [$inst getName]] == 0} {
    $inst setLocation $mux_x $mux_y
    incr mux_cells
  }
}
if {$mux_cells == 0} {
  error "clock tree preparation: no cells of $mux_prefix"
}

detailed_placement
puts [format "Clock gates moved to their registers: %d, %.0f um in all" $moved $distance]
puts [format "Lite clock mux: %d cells moved to (%.1f, %.1f) um, beside the clock ports" \
        $mux_cells [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]]

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the net before the tree is built. The tree builder
# would put them on a macro tree of their own, clocked well before the registers.
# Each pin is hung on the register tree after the build.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    error "clock tree preparation: [$inst getName] has no clock"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $clock_pin disconnect
}
puts "SRAM clock pins detached: [llength $::sram_clock_pins]"
