# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan stitch: $flop_count scan flops for $chain_count chains"
}

# Split a list into parts whose sizes differ by at most one
proc split_even {items parts} {
  set result {}
  set start 0
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set end [expr {($part + 1) * $count / $parts}]
    lappend result [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $result
}

# Cut the die into columns and each column into cells of equal flop count,
# then run each cell's chain in bands of about 32 flops, alternating in x
set columns [expr {int(sqrt($chain_count))}]
set rows [expr {$chain_count / $columns}]
if {$columns * $rows != $chain_count} {
  error "scan stitch: $chain_count chains do not form a grid"
}
set chains {}
foreach column [split_even [lsort -integer -index 1 $flops] $columns] {
  set column_parts [split_even [lsort -integer -index 2 $column] $rows]
  foreach cell $column_parts {
    set bands [expr {max(1, [llength $cell] / 32)}]
    set order {}
    set direction increasing
    foreach band [split_even $cell $bands] {
      lappend order {*}[lsort -$direction -integer -index 1 $band]
      set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
    }
    lappend chains $order
  }
}

# Find or make the net of a port
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Remove a tie cell or buffer that drives nothing, and then the tie cells and buffers
# that fed only it. Synthesis ties each scan_out through a buffer, and both are left
# driving nothing once the chain takes the port.
proc remove_unloaded {inst} {
  if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output_net [$iterm getNet]
      $iterm disconnect
      odb::dbNet_destroy $output_net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_unloaded [$iterm getInst]
      }
    }
  }
}

# Stitch each chain from scan_in through SI and QN to a buffer on scan_out.
# SDFH has only QN, so every chain inverts the data once per flop.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position instance"
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [port_net "scan_in\[$chain\]"]
  set position 0
  foreach flop [lindex $chains $chain] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain${chain}_$position"]
      [$inst findITerm QN] connect $net
    }
    puts $chain_file "$chain $position [$inst getName]"
    incr position
  }
  lappend lengths $position

  # Free scan_out from its constant driver and drive it from the last QN
  set out_net [port_net "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  set last_box [[lindex [lindex $chains $chain] end 0] getBBox]
  $buffer setLocation [$last_box xMin] [$last_box yMin]
  $buffer setPlacementStatus PLACED
}
close $chain_file
global_connect
puts "Scan stitch: $flop_count flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
