# Clock tree completion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1

source [file join [file dirname [info script]] clock_match.tcl]

# Put a clock buffer between a driver net and one load pin, at a place in um
proc insert_clock_buffer {master_name name driver_net load_iterm x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock tree completion: no master $master_name"
  }
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $load_iterm disconnect
  $load_iterm connect $net
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  return $buffer
}

# Order the scan chains by clock leaf
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# Collect the ungated nets of each tree with their drivers, from the clock port
# through buffers only
proc tree_nets {port_name} {
  set block [ord::get_db_block]
  set found {}
  set pending [list [[$block findBTerm $port_name] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set found [$net getName] $iterm
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $found
}

# Hang each SRAM clock pin on the register tree through a buffer of its own,
# SRAM_CLOCK_LEAD ps at the fast corner ahead of the registers that drive the
# SRAM inputs. Every SRAM input holds for 50 ps, and the early clock takes that
# from the hold repair. The buffer input is placed on the tree net whose arrival
# gives that lead, cheaper where the net is nearer.
set lead $::env(SRAM_CLOCK_LEAD)
set buffer_delay 12.0
set tree {}
puts [format "%-28s %6s %9s %9s %9s %9s" SRAM drivers "mean ps" "target ps" "clock ps" "lead ps"]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  if {![dict exists $tree $net_name]} {
    dict set tree $net_name {}
    dict for {tree_net driver} [tree_nets $net_name] {
      set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      set arrival [rise_arrival $pin fast $net_name]
      if {$arrival ne ""} {
        lassign [$driver getAvgXY] found x y
        dict lappend tree $net_name [list $tree_net $arrival [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
  }

  # Find the registers that drive the SRAM's inputs
  set inst [$block findInst $inst_name]
  set inputs [get_pins -filter "direction == input" $inst_name/*]
  set arrivals {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_port] || ![get_property $start is_register_clock]} {
      continue
    }
    if {[get_property [get_property $start instance] is_macro]} {
      continue
    }
    set arrival [rise_arrival $start fast $net_name]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "clock tree completion: no register on $net_name drives $inst_name"
  }
  set target [expr {[mean $arrivals] - $lead}]

  # Place the buffer beside the clock pin, outside the macro
  set clock_iterm [$inst findITerm clk]
  set macro_box [$inst getBBox]
  lassign [$clock_iterm getAvgXY] found pin_x pin_y
  set x [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] / double($dbu) - 3.0 : [$macro_box xMax] / double($dbu) + 1.0}]
  set y [expr {double($pin_y) / $dbu}]

  # Choose the tree net, then correct the estimate of the buffer delay by the
  # arrival that each choice gave, and keep the closest
  set buffer ""
  set estimate $buffer_delay
  set best_error ""
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    set chosen ""
    set chosen_cost 1e9
    foreach candidate [dict get $tree $net_name] {
      lassign $candidate tree_net arrival net_x net_y
      set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
      set cost [expr {abs($arrival + $estimate + 0.05 * $distance - $target) + 0.05 * $distance}]
      if {$cost < $chosen_cost} {
        set chosen_cost $cost
        set chosen $tree_net
      }
    }
    set driver_net [$block findNet $chosen]
    if {$buffer eq ""} {
      set name "[string map {. _} [$inst getName]]_clock_buffer"
      set buffer [insert_clock_buffer $::env(SRAM_CLOCK_BUFFER) $name $driver_net $clock_iterm $x $y]
    } else {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $driver_net
    }
    estimate_parasitics -placement
    set clock_arrival [rise_arrival [get_pins $inst_name/clk] fast $net_name]
    if {$clock_arrival eq ""} {
      error "clock tree completion: $net_name does not reach $inst_name"
    }
    set error [expr {$clock_arrival - $target}]
    if {$best_error eq "" || abs($error) < abs($best_error)} {
      set best_error $error
      set best_net $driver_net
    }
    if {abs($error) <= 5.0} {
      break
    }
    set estimate [expr {$estimate + $error}]
  }
  if {$driver_net ne $best_net} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best_net
    estimate_parasitics -placement
    set clock_arrival [rise_arrival [get_pins $inst_name/clk] fast $net_name]
  }
  puts [format "%-28s %6d %9.1f %9.1f %9.1f %9.1f" $inst_name [llength $arrivals] \
          [mean $arrivals] $target $clock_arrival [expr {[mean $arrivals] - $clock_arrival}]]
}

# Match the lite registers' mean clock arrival to the core registers'. The tree builder
# hangs the lite registers behind the mux on the clk tree but balances them only within
# its skew bound (they came out 22 ps early on one routed layout), so the delay chain ahead of
# the mux's functional input is sized on the registers' arrivals, not on the mux inputs.
# The post-route ECO trims the chain again on extracted wires.
set mux [$block findInst $::env(LITE_CLOCK_MUX)]
if {$mux eq "NULL"} {
  error "clock tree completion: no instance $::env(LITE_CLOCK_MUX)"
}
set functional_iterm [$mux findITerm $::env(LITE_CLOCK_MUX_FUNCTIONAL)]
lassign [$mux getLocation] mux_x mux_y
set mux_x [expr {double($mux_x) / $dbu}]
set mux_y [expr {double($mux_y) / $dbu}]
lite_match_setup
set estimate {estimate_parasitics -placement}
set error [lite_error $estimate]
puts [format "lite registers %d, %.1f ps early against the mean of %d core registers, %.1f ps (slow)" \
        [llength $::lite_pins] $error $::core_count $::core_mean]

# Add whole stages while the lite registers are early, each at the mux's functional input
set count 0
while {$error > 0.0} {
  if {$count >= 64} {
    error "clock tree completion: 64 delay stages do not match lite_clk to clk"
  }
  insert_clock_buffer $::env(LITE_CLOCK_DELAY_BUFFER) "lite_clock_delay$count" [$functional_iterm getNet] \
    $functional_iterm [expr {$mux_x - 1.0 - 0.3 * $count}] $mux_y
  incr count
  set error [lite_error $estimate]
}

# Trim the chain by its cells, and compare it with one stage fewer, trimmed again
proc any_trim_buffer {master_name} {
  return $::env(LITE_CLOCK_TRIM_BUFFERS)
}
if {$count > 0} {
  set stages [lite_delay_stages]
  set error [trim_stages $stages any_trim_buffer $estimate]
  set kept_masters [lmap stage $stages {$stage getMaster}]
  set last [lindex $stages 0]
  set last_net [$functional_iterm getNet]
  $functional_iterm disconnect
  $functional_iterm connect [[$last findITerm A] getNet]
  odb::dbInst_destroy $last
  odb::dbNet_destroy $last_net
  set default_master [[ord::get_db] findMaster $::env(LITE_CLOCK_DELAY_BUFFER)]
  foreach stage [lrange $stages 1 end] {
    $stage swapMaster $default_master
  }
  set shorter_error [trim_stages [lrange $stages 1 end] any_trim_buffer $estimate]
  if {abs($shorter_error) < abs($error)} {
    set error $shorter_error
  } else {
    incr count -1
    insert_clock_buffer [[lindex $kept_masters 0] getName] "lite_clock_delay$count" [$functional_iterm getNet] \
      $functional_iterm [expr {$mux_x - 1.0 - 0.3 * $count}] $mux_y
    foreach stage [lrange $stages 1 end] master [lrange $kept_masters 1 end] {
      $stage swapMaster $master
    }
    set error [lite_error $estimate]
  }
}
foreach stage [lite_delay_stages] {
  puts "lite_clk delay stage [$stage getName]: [[$stage getMaster] getName]"
}
puts [format "lite_clk delay chain: %d stages, lite registers %.1f ps early against the core registers (slow)" \
        [llength [lite_delay_stages]] $error]

# Legalize the new clock cells
detailed_placement

# Read the constraints again with the tree in place, so that port budgets count
# from the registers' mean clock arrival and the scan clock joins at the mux
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Free the hold delay cells, which the platform bars, and keep the port buffers
unset_dont_use $::env(HOLD_CELLS)
source [file join [file dirname [info script]] port_buffers.tcl]

# Repair setup and hold
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
