# Scan chain order by clock leaf

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the chains as stitched
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt]
set chains [dict create]
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan reorder: no instance $name in chain $chain"
    }
    dict lappend chains $chain $inst
  }
}
close $chain_file
if {[dict size $chains] != $::env(SCAN_CHAINS)} {
  error "scan reorder: [dict size $chains] chains in scan_chains.txt, not $::env(SCAN_CHAINS)"
}

# Return the centre of an instance in dbu
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order items {key x y} by nearest neighbour from a start point
proc nearest_order {items x y} {
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    lappend order $item
    lassign $item key x y
    set items [lreplace $items $best $best]
  }
  return $order
}

# Reorder each chain so that flops on one clock leaf follow each other. A scan
# path between two leaves needs hold buffers for their skew, and one within a
# leaf needs none. The chains keep their flops, so their lengths stay balanced.
set hops_before 0
set hops_after 0
set lines {}
set removed 0
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
dict for {chain flops} $chains {
  # Find the net that feeds the chain from scan_in, through the port's buffers
  # and the inverter pairs of repair.
  # The file's first flop is not the netlist's where an earlier run reordered it.
  set members [dict create]
  foreach flop $flops {
    dict set members [$flop getName] 1
  }
  set first_net ""
  set pending [list [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {$first_net eq "" && [llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $members [$inst getName]]} {
        set first_net $net
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {$first_net eq ""} {
    error "scan reorder: scan_in\[$chain\] reaches no flop of chain $chain"
  }

  # Group the flops by the cell that drives their clock pin
  set groups [dict create]
  set previous ""
  foreach flop $flops {
    set leaf "port"
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [[$iterm getInst] getName]
      }
    }
    if {$previous ne "" && $leaf ne $previous} {
      incr hops_before
    }
    set previous $leaf
    dict lappend groups $leaf $flop
  }

  # Visit the groups by nearest neighbour from the chain's first flop, and the
  # flops of each group likewise
  lassign [centre [lindex $flops 0]] x y
  set group_items {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [centre $flop] flop_x flop_y
      incr sum_x $flop_x
      incr sum_y $flop_y
    }
    lappend group_items [list $leaf [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set order {}
  foreach group [nearest_order $group_items $x $y] {
    set items {}
    foreach flop [dict get $groups [lindex $group 0]] {
      lappend items [list $flop {*}[centre $flop]]
    }
    foreach item [nearest_order $items $x $y] {
      lappend order [lindex $item 0]
      lassign $item flop x y
    }
    incr hops_after
  }
  incr hops_after -1

  # Stitch the new order from the chain's input, straight from each QN
  set net $first_net
  set position 0
  set old_nets {}
  foreach flop $order {
    set scan_in [$flop findITerm SI]
    if {[$scan_in getNet] ne $net} {
      lappend old_nets [$scan_in getNet]
      $scan_in disconnect
      $scan_in connect $net
    }
    set net [[$flop findITerm QN] getNet]
    lappend lines "$chain $position [$flop getName]"
    incr position
  }

  # Drive scan_out from the last QN through a new buffer at the port. Repair
  # may have joined the old output to the functional buffering of that QN.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  $port disconnect
  lappend old_nets $port_net
  set out_net [odb::dbNet_create $block "scan_out_net$chain"]
  $port connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_reordered$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  set pin_box [$port getBBox]
  set die [$block getDieArea]
  set x [expr {min(max([$pin_box xMin], [$die xMin] + $dbu), [$die xMax] - 2 * $dbu)}]
  set y [expr {min(max([$pin_box yMin], [$die yMin] + $dbu), [$die yMax] - 2 * $dbu)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # Remove the buffers and inverters that now drive nothing
  foreach old_net $old_nets {
    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set driver ""
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
        break
      }
      set input_net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
      # The old port buffer is marked dont_touch from placement on
      $driver setDoNotTouch 0
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      incr removed
      set old_net $input_net
    }
  }
}

# Write the new order
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position instance"
puts $chain_file [join $lines "\n"]
close $chain_file
detailed_placement
puts "Scan reorder: $hops_before hops between clock leaves before, $hops_after after, $removed idle buffers removed"
