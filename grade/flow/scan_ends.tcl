# Scan chain ends near the mean clock arrival, in the 1.15 GHz grade
#
# The first register of a chain captures from its scan_in port and the last launches to
# its scan_out port, so sign-off holds both within 5% of the period of the mean clock
# arrival, as it does every port register. The scan order by clock leaf starts each chain
# at the register that scan stitching put first and ends it where its walk ends, and on
# the grade's first routed layout four chain ends were registers of the modular adders,
# whose gates the tree delays on purpose: one was 63 ps after the mean at sign-off. This
# step moves the nearest register within the aim to each end that lies outside it, by
# three connections at each end, after the flow's completion of the tree and the port
# clock balance, whose tables it reads. The hook's timing repair follows.

set block [ord::get_db_block]
set aim $::env(PORT_CLOCK_AIM)
set chain_path $::env(RESULTS_DIR)/scan_chains.txt

# The chains as ordered
set chain_file [open $chain_path]
set chains [dict create]
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan ends: no instance $name in chain $chain"
    }
    dict lappend chains $chain $inst
  }
}
close $chain_file
if {[dict size $chains] != $::env(SCAN_CHAINS)} {
  error "scan ends: [dict size $chains] chains in scan_chains.txt, not $::env(SCAN_CHAINS)"
}

# Arrivals after the port clock balance
estimate_parasitics -placement
measure_offsets
# A lite register is judged against the lite registers' own mean, which the lite clock
# match keeps within a few ps of the core mean, and counts as within the aim here.
proc end_offset {inst} {
  set name "[$inst getName]/CLK"
  if {![dict exists $::balance_pins $name]} {
    if {![dict exists $::balance_lite $name]} {
      error "scan ends: $name is neither a core register's nor a lite register's clock pin"
    }
    return 0.0
  }
  return [dict get $::balance_offsets $name]
}

# Connect a scan input to a net
proc connect_scan_input {inst net} {
  set iterm [$inst findITerm SI]
  $iterm disconnect
  $iterm connect $net
}

# Remove the buffers and inverters that drive nothing, from a net back to the chain
proc remove_idle {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set input_net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input_net
  }
  return $removed
}

# The input pin of the first cell on the path from a chain's last register to its scan_out
proc scan_out_start {chain last} {
  set block [ord::get_db_block]
  set last_net [[$last findITerm QN] getNet]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      break
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL"} {
        set input $iterm
      }
    }
    if {[$input getNet] eq $last_net} {
      return $input
    }
    set net [$input getNet]
  }
  error "scan ends: no buffer path from [$last getName] to scan_out\[$chain\]"
}

# The first register within the aim, searching from one end
proc within_aim {flops indices} {
  foreach index $indices {
    if {abs([end_offset [lindex $flops $index]]) <= $::env(PORT_CLOCK_AIM)} {
      return $index
    }
  }
  return ""
}

set moved 0
set removed 0
set lines {}
dict for {chain flops} $chains {
  set count [llength $flops]
  set half [expr {$count / 2}]

  # The head: move register j to the front
  set head_offset [end_offset [lindex $flops 0]]
  if {abs($head_offset) > $aim} {
    set indices {}
    for {set index 1} {$index < $half} {incr index} {
      lappend indices $index
    }
    set j [within_aim $flops $indices]
    if {$j eq ""} {
      error "scan ends: chain $chain has no register within $aim ps in its first half"
    }
    set first [lindex $flops 0]
    set chosen [lindex $flops $j]
    set next [lindex $flops [expr {$j + 1}]]
    set in_net [[$first findITerm SI] getNet]
    set before_net [[$chosen findITerm SI] getNet]
    set after_net [[$next findITerm SI] getNet]
    connect_scan_input $chosen $in_net
    connect_scan_input $first [[$chosen findITerm QN] getNet]
    connect_scan_input $next $before_net
    if {$after_net ne [[$chosen findITerm QN] getNet]} {
      incr removed [remove_idle $after_net]
    }
    set flops [concat [list $chosen] [lrange $flops 0 [expr {$j - 1}]] [lrange $flops [expr {$j + 1}] end]]
    puts [format "Scan ends: chain %d starts at %s (%.1f ps), was %s (%.1f ps)" $chain [$chosen getName] \
            [end_offset $chosen] [$first getName] $head_offset]
    incr moved
  }

  # The tail: move register j to the end
  set last [lindex $flops end]
  set tail_offset [end_offset $last]
  if {abs($tail_offset) > $aim} {
    set indices {}
    for {set index [expr {$count - 2}]} {$index >= $half} {incr index -1} {
      lappend indices $index
    }
    set j [within_aim $flops $indices]
    if {$j eq ""} {
      error "scan ends: chain $chain has no register within $aim ps in its second half"
    }
    set chosen [lindex $flops $j]
    set next [lindex $flops [expr {$j + 1}]]
    set out_iterm [scan_out_start $chain $last]
    set before_net [[$chosen findITerm SI] getNet]
    set after_net [[$next findITerm SI] getNet]
    connect_scan_input $next $before_net
    connect_scan_input $chosen [[$last findITerm QN] getNet]
    $out_iterm disconnect
    $out_iterm connect [[$chosen findITerm QN] getNet]
    if {$after_net ne [[$chosen findITerm QN] getNet]} {
      incr removed [remove_idle $after_net]
    }
    set flops [concat [lrange $flops 0 [expr {$j - 1}]] [lrange $flops [expr {$j + 1}] end] [list $chosen]]
    puts [format "Scan ends: chain %d ends at %s (%.1f ps), was %s (%.1f ps)" $chain [$chosen getName] \
            [end_offset $chosen] [$last getName] $tail_offset]
    incr moved
  }

  set position 0
  foreach flop $flops {
    lappend lines "$chain $position [$flop getName]"
    incr position
  }
}

# Write the order
set chain_file [open $chain_path w]
puts $chain_file "# chain position instance"
puts $chain_file [join $lines "\n"]
close $chain_file
puts "Scan ends: $moved chain ends moved, $removed idle buffers removed"
