# Port register clock balance of the 1.15 GHz grade
#
# Sign-off holds every register on a port path within 5% of the period of its clock's
# mean arrival (43.5 ps at 870 ps). The tree builder balances each gate's branch on its
# own, so the branches with few levels (the stream output's and commit queue's head
# slices behind their gates, and the ungated branch of the commit, fold status and reset
# registers near the east edge) clocked their port registers up to 56 ps before the mean
# on the grade's first routed layout, and the tree's estimate showed the same within 5 ps.
# This step delays those branches: for each port register earlier than the aim, one
# buffer goes ahead of the highest cell on its clock path whose whole branch stays within
# the aim after the delay, and the step repeats on the new arrivals. Arrivals are the
# slow corner's, on placement parasitics. It runs once the tree is complete (SRAM clocks
# hung, lite chain sized): run before those on the grade's layout, it measured a mean of
# 272.8 ps where the lite match measured 341.4 ps after them, and the branches that it
# had set did not stay where it put them.

source [file join [file dirname [info script]] .. .. flow clock_match.tcl]

# The hook runs inside the flow's procedure, so the tables that the procedures below share
# are global
global balance_pins balance_lite balance_mean balance_offsets balance_latest

set block [ord::get_db_block]
set aim $::env(PORT_CLOCK_AIM)
set step_delay $::env(PORT_CLOCK_STEP)
set cell_name $::env(PORT_CLOCK_DELAY_CELL)
set cell_master [[ord::get_db] findMaster $cell_name]
if {$cell_master eq "NULL"} {
  error "port clock balance: no master $cell_name"
}

proc balance_arrival {pin} {
  set arrival [rise_arrival $pin slow clk]
  if {$arrival eq ""} {
    error "port clock balance: clk does not reach $pin"
  }
  return $arrival
}

# The layout's name of a timing pin, "instance/terminal"
proc layout_name {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The core registers: clocked by clk, not by the lite clock, neither a macro nor a gate
set balance_lite [dict create]
foreach pin [all_registers -rise_clock lite_clk_mux -clock_pins] {
  dict set balance_lite [layout_name $pin] 1
}
set balance_pins [dict create]
foreach pin [all_registers -rise_clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  set name [layout_name $pin]
  if {[dict exists $balance_lite $name] || [string match $::env(CLOCK_GATE_CELLS) [$master getName]] || [$master isBlock]} {
    continue
  }
  dict set balance_pins $name $pin
}

# The port registers among them: the registers that capture from an input port and
# those that launch to an output port, as sign-off counts them. The functional mode holds
# some inputs constant or bounds them by a path delay, and sign-off counts no register
# behind those; the flow's constraints time them, so they are named apart.
set inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]] && [get_full_name $port] ni $::env(PORT_CLOCK_UNTIMED_INPUTS)} {
    lappend inputs $port
  }
}
set port_instances [dict create]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {![get_property $pin is_port]} {
    dict set port_instances [[[sta::sta_to_db_pin $pin] getInst] getName] 1
  }
}
set port_pins {}
dict for {name pin} $balance_pins {
  if {[dict exists $port_instances [string range $name 0 [expr {[string last / $name] - 1}]]]} {
    lappend port_pins $name
  }
}

# The clock input of a tree cell, or an empty string for any other cell
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match $::env(CLOCK_GATE_CELLS) $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^BUF} $master]} {
    return [$inst findITerm A]
  }
  return ""
}

# The tree cells on a register's clock path, nearest the register first
proc clock_path {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  set iterm [[$block findInst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
  set path {}
  while {1} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set iterm [clock_input $driver]
    if {$iterm eq ""} {
      break
    }
    lappend path $driver
  }
  return $path
}

# The core register clock pins below a tree cell
proc branch_pins {inst} {
  set found {}
  set pending [list [$inst findITerm [expr {[string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]]
  while {[llength $pending] > 0} {
    set output [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set name "[$load getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $::balance_pins $name]} {
        lappend found $name
      } elseif {[clock_input $load] eq $iterm} {
        lappend pending [$load findITerm [expr {[string match $::env(CLOCK_GATE_CELLS) [[$load getMaster] getName]] ? "GCLK" : "Y"}]]
      }
    }
  }
  return $found
}


# The slow corner's mean over the core registers and each one's offset from it, and the
# latest offset below each tree cell
proc measure_offsets {} {
  set arrivals [dict create]
  dict for {name pin} $::balance_pins {
    dict set arrivals $name [balance_arrival $pin]
  }
  set ::balance_mean [mean [dict values $arrivals]]
  set ::balance_offsets [dict create]
  dict for {name arrival} $arrivals {
    dict set ::balance_offsets $name [expr {$arrival - $::balance_mean}]
  }
  set ::balance_latest [dict create]
}
proc branch_latest {inst} {
  set name [$inst getName]
  if {![dict exists $::balance_latest $name]} {
    set pins [branch_pins $inst]
    set latest -1e9
    foreach pin $pins {
      set latest [expr {max($latest, [dict get $::balance_offsets $pin])}]
    }
    dict set ::balance_latest $name [list $latest $pins]
  }
  return [dict get $::balance_latest $name]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
measure_offsets
puts [format "Port clock balance: %d core registers, mean %.1f ps (slow), %d on port paths" \
        [dict size $balance_pins] $balance_mean [llength $port_pins]]

# Each round puts one buffer ahead of the highest cell on each early register's clock path
# whose branch would stay within the aim, counting PORT_CLOCK_STEP for the buffer. A buffer
# whose branch then ends later than the aim is taken out again, and its cell is passed over
# from then on.
set inserted 0
set serial 0
set passed_over [dict create]
for {set round 1} {$round <= $::env(PORT_CLOCK_ROUNDS)} {incr round} {
  set early [lsort -real -index 1 [lmap name $port_pins {
    expr {[dict get $balance_offsets $name] < -$aim ? [list $name [dict get $balance_offsets $name]] : [continue]}
  }]]
  puts [format "Port clock balance round %d: %d port registers more than %.0f ps early, earliest %s" \
          $round [llength $early] $aim [expr {[llength $early] ? [lindex $early 0] : "none"}]]
  if {[llength $early] == 0} {
    break
  }

  set covered [dict create]
  set added {}
  foreach entry $early {
    lassign $entry name offset
    if {[dict exists $covered $name]} {
      continue
    }
    set chosen ""
    foreach inst [lreverse [clock_path $name]] {
      if {[dict exists $passed_over [$inst getName]]} {
        continue
      }
      lassign [branch_latest $inst] latest pins
      if {$latest + $step_delay <= $aim} {
        set chosen $inst
        break
      }
    }
    if {$chosen eq ""} {
      puts [format "Port clock balance: %s at %.1f ps has no branch to delay within the aim" $name $offset]
      dict set covered $name 1
      continue
    }
    foreach pin $pins {
      dict set covered $pin 1
    }
    set load_iterm [clock_input $chosen]
    set driver_net [$load_iterm getNet]
    set buffer_name "port_clock_delay$serial"
    incr serial
    set buffer [odb::dbInst_create $block $cell_master $buffer_name]
    set net [odb::dbNet_create $block "${buffer_name}_net"]
    $net setSigType CLOCK
    $load_iterm disconnect
    $load_iterm connect $net
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    lassign [$chosen getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    lappend added [list $buffer $chosen $load_iterm $driver_net $net $name $offset $latest]
    incr inserted
  }
  if {[llength $added] == 0} {
    break
  }
  estimate_parasitics -placement
  measure_offsets

  # Take out each buffer that made its branch too late
  set removed 0
  foreach entry $added {
    lassign $entry buffer chosen load_iterm driver_net net name offset latest
    lassign [branch_latest $chosen] after
    set buffer_name [$buffer getName]
    if {$after > $aim} {
      $load_iterm disconnect
      $load_iterm connect $driver_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      dict set passed_over [$chosen getName] 1
      incr removed
      incr inserted -1
      puts [format "Port clock balance: %s ahead of %s taken out, its branch reached %.1f ps" $buffer_name [$chosen getName] $after]
    } else {
      puts [format "Port clock balance: %s ahead of %s, for %s at %.1f ps: branch latest %.1f -> %.1f ps" \
              $buffer_name [$chosen getName] $name $offset $latest $after]
    }
  }
  if {$removed > 0} {
    estimate_parasitics -placement
    measure_offsets
  }
}

# The port registers' spread after the step
set spread [lmap name $port_pins {dict get $balance_offsets $name}]
puts [format "Port clock balance: %d buffers; port registers from %.1f to %.1f ps of the mean (slow)" \
        $inserted [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
