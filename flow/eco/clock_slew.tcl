# Clock slew repair

proc clock_slew_error {message} {
  error "clock slew repair: $message"
}

foreach name {RCX_RULES ECO_SLEW_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    clock_slew_error "$name is not set"
  }
}

# Extract the routed wires and hand them to the timer
proc clock_slew_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  close [file tempfile spef clock_slew.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# Return the largest slew at a pin over every corner
proc clock_pin_slew {pin} {
  sta::redirect_string_begin
  report_slews -digits 3 $pin
  set text [sta::redirect_string_end]
  set largest ""
  foreach {match late} [regexp -all -inline {[-0-9.]+:([-0-9.]+)} $text] {
    if {$largest eq "" || $late > $largest} {
      set largest $late
    }
  }
  if {$largest eq ""} {
    clock_slew_error "no slew at [get_full_name $pin]"
  }
  return $largest
}

# Return {pin slew target limit} of every clock network pin over its target, worst
# first, and keep the worst pin of the network with its slew in ::clock_slew_worst.
# Clock pins of registers and macros are held to the clock-pin target where one is set.
# Reads the script's limits and targets (target, limit, sink_target, sink_limit) and its
# register clock pins (clock_sinks), set below before the first call.
proc clock_slew_violations {} {
  set violations {}
  set ::clock_slew_worst {"" 0.0}
  set ::clock_slew_sink_worst {"" 0.0}
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set name [get_full_name $pin]
    set slew [clock_pin_slew $pin]
    if {$slew > [lindex $::clock_slew_worst 1]} {
      set ::clock_slew_worst [list $name $slew]
    }
    set target $::target
    set limit $::limit
    if {[dict exists $::clock_sinks $name]} {
      if {$slew > [lindex $::clock_slew_sink_worst 1]} {
        set ::clock_slew_sink_worst [list $name $slew]
      }
      if {$::sink_limit ne "" && $::sink_limit < $limit} {
        set target $::sink_target
        set limit $::sink_limit
      }
    }
    if {$slew > $target} {
      lappend violations [list $name $slew $target $limit]
    }
  }
  return [lsort -real -decreasing -index 1 $violations]
}

# Return the rising-edge arrival of a clock at a pin and corner, midway between early
# and late, or an empty string
proc clock_slew_arrival {pin corner clock} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Return the insertion delay of each clock at each corner (register count, min, mean
# and max) and its arrival at each SRAM clock pin
proc clock_slew_latency {} {
  set figures [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -rise_clock $name -clock_pins]
    foreach corner [lmap scene [sta::scenes] {$scene name}] {
      set arrivals {}
      foreach pin $pins {
        set arrival [clock_slew_arrival $pin $corner $name]
        if {$arrival eq ""} {
          continue
        }
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
          dict set figures $name $corner sram [get_full_name $pin] $arrival
        } else {
          lappend arrivals $arrival
        }
      }
      if {[llength $arrivals] > 0} {
        dict set figures $name $corner registers [list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
          [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
      }
    }
  }
  return $figures
}

# Return the worst setup and hold slack at each corner, in ps
proc clock_slew_slacks {} {
  set slacks [dict create]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach {side path_delay} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $path_delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
      dict set slacks $corner $side [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
  }
  return $slacks
}

# Read the clock-path slew limit from the constraints as the timer holds them
close [file tempfile sdc_copy clock_slew.sdc]
write_sdc -no_timestamp $sdc_copy
set written [open $sdc_copy]
set limit ""
foreach line [split [read $written] "\n"] {
  if {![string match "set_max_transition*-clock_path*" $line]} {
    continue
  }
  if {![regexp {set_max_transition\s+(?:-\S+\s+)*?([0-9.eE+-]+)\s} $line -> value]} {
    clock_slew_error "cannot read the limit in: $line"
  }
  if {$limit eq "" || $value < $limit} {
    set limit $value
  }
}
close $written
file delete $sdc_copy
if {$limit eq ""} {
  clock_slew_error "the constraints set no clock slew limit (set_max_transition -clock_path)"
}

# Aim below the limit by the ECO's slew margin, which covers the difference between
# this extraction and sign-off's (4.7% at the worst clock pin of release 1.1)
set target [expr {$limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]

# Sign-off limits the slew at the clock pins of registers at the typical corner, which
# the flow does not time. Where ECO_CLOCK_PIN_SLEW sets that limit, the clock pins of
# registers and macros are held to it at the slow corner, whose slew is the higher,
# with the same margin.
set sink_limit ""
set sink_target ""
if {[info exists ::env(ECO_CLOCK_PIN_SLEW)] && $::env(ECO_CLOCK_PIN_SLEW) ne ""} {
  set sink_limit $::env(ECO_CLOCK_PIN_SLEW)
  if {![string is double -strict $sink_limit] || $sink_limit <= 0} {
    clock_slew_error "ECO_CLOCK_PIN_SLEW is not a positive number of ps: $sink_limit"
  }
  set sink_target [expr {$sink_limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
}
set clock_sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_sinks [get_full_name $pin] 1
}
if {[dict size $clock_sinks] == 0} {
  clock_slew_error "the design has no register clock pins"
}

# Time the layout as it stands
clock_slew_extract
set latency_before [clock_slew_latency]
set slacks_before [clock_slew_slacks]
set violations [clock_slew_violations]
set worst_before $::clock_slew_worst
puts [format "ECO clock slew: limit %.1f ps, target %.1f ps, %d clock pins over the target, worst %.1f ps at %s" \
        $limit $target [llength $violations] [lindex $worst_before 1] [lindex $worst_before 0]]
if {$sink_limit ne ""} {
  puts [format "ECO clock slew: register and macro clock pins limit %.1f ps, target %.1f ps, worst %.1f ps at %s" \
          $sink_limit $sink_target [lindex $::clock_slew_sink_worst 1] [lindex $::clock_slew_sink_worst 0]]
}

# Route on the flow's layers
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
} else {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Note where every cell stands, to prove afterwards that none has moved
set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getLocation]
}

# The first round splits off only the loads over the limit itself, because a net that
# loses its far branches speeds up its other loads. Later rounds take the loads still
# over the target. The buffers are the tree's own leaf cell.
set dbu [$block getDbUnitsPerMicron]
set slew_buffer BUFx12f_ASAP7_75t_L
set group_reach 50.0
set rounds 4
set added {}
for {set round 1} {$round <= $rounds && [llength $violations] > 0} {incr round} {
  set threshold_index [expr {$round == 1 ? 3 : 2}]
  set chosen [lmap entry $violations {
    expr {[lindex $entry 1] > [lindex $entry $threshold_index] ? $entry : [continue]}
  }]
  if {[llength $chosen] == 0} {
    set chosen $violations
  }
  global_route -start_incremental

  # Collect the loads to split off, by net. A driver whose own output is over takes
  # every load beyond half its net's reach.
  set loads [dict create]
  foreach entry $chosen {
    set iterm [sta::sta_to_db_pin [get_pins [lindex $entry 0]]]
    set net [$iterm getNet]
    if {![$iterm isOutputSignal]} {
      dict set loads [$net getName] [$iterm getName] $iterm
      continue
    }
    lassign [$iterm getAvgXY] found driver_x driver_y
    set distances {}
    foreach load [$net getITerms] {
      lassign [$load getAvgXY] found x y
      lappend distances $load [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    }
    set reach [tcl::mathfunc::max {*}[dict values $distances]]
    dict for {load distance} $distances {
      if {$load ne $iterm && $distance > $reach / 2} {
        dict set loads [$net getName] [$load getName] $load
      }
    }
  }

  # Group each net's loads within one reach of the load farthest from the driver, and
  # so on, and put a buffer halfway between the driver and each group
  set new_cells {}
  set touched {}
  dict for {net_name members} $loads {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      clock_slew_error "net $net_name has no driver"
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_x [expr {double($driver_x) / $dbu}]
    set driver_y [expr {double($driver_y) / $dbu}]
    set pending {}
    dict for {name iterm} $members {
      lassign [$iterm getAvgXY] found x y
      set x [expr {double($x) / $dbu}]
      set y [expr {double($y) / $dbu}]
      lappend pending [list $name $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    set pending [lsort -real -decreasing -index 3 [lsort -index 0 $pending]]
    while {[llength $pending] > 0} {
      lassign [lindex $pending 0] seed_name seed_x seed_y
      set group {}
      set rest {}
      foreach entry $pending {
        lassign $entry name x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_reach} {
          lappend group $entry
        } else {
          lappend rest $entry
        }
      }
      set pending $rest
      set center_x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
      set center_y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
      set x [expr {($driver_x + $center_x) / 2.0}]
      set y [expr {($driver_y + $center_y) / 2.0}]
      set buffer [insert_buffer -buffer_cell $slew_buffer -load_pins [lmap entry $group {get_pins [lindex $entry 0]}] \
                    -location [list $x $y] -buffer_name clock_slew_buffer -net_name clock_slew_net]
      set inst [$block findInst [get_full_name $buffer]]
      set new_net [[$inst findITerm Y] getNet]
      $new_net setSigType CLOCK
      if {[$net getNonDefaultRule] ne "NULL"} {
        $new_net setNonDefaultRule [$net getNonDefaultRule]
      }
      lappend new_cells $inst
      lappend touched $net $new_net
      lappend added [list [$inst getName] $net_name [llength $group] $x $y]
    }
  }

  # Legalize the new buffers alone: every other cell is held where it stands
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Route the nets that the buffers changed
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  close [file tempfile drc_report clock_slew_drc.rpt]
  detailed_route -verbose 0 -output_drc $drc_report
  if {[file size $drc_report] > 0} {
    clock_slew_error "detailed routing left violations in round $round, listed in $drc_report"
  }
  file delete $drc_report

  clock_slew_extract
  set violations [clock_slew_violations]
  puts [format "ECO clock slew round %d: %d buffers added, %d clock pins over the target, worst %.1f ps at %s" \
          $round [llength $new_cells] [llength $violations] [lindex $::clock_slew_worst 1] [lindex $::clock_slew_worst 0]]
}

# Check that no cell of the start has moved and that the new ones are legal
set moved 0
dict for {name location} $start_cells {
  if {[[$block findInst $name] getLocation] ne $location} {
    incr moved
  }
}
if {$moved > 0} {
  clock_slew_error "$moved cells of the start have moved"
}
check_placement

# List the new buffers with the places they were aimed at and took
foreach entry $added {
  lassign $entry name net_name count x y
  lassign [[$block findInst $name] getLocation] placed_x placed_y
  puts [format "ECO clock slew buffer %s on %s: %d loads, aimed at (%.1f, %.1f) um, placed at (%.1f, %.1f) um" \
          $name $net_name $count $x $y [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}]]
}

# Compare insertion delay, skew and the SRAM clocks before and after
set latency_after [clock_slew_latency]
dict for {clock corners} $latency_before {
  dict for {corner entry} $corners {
    if {![dict exists $entry registers] || ![dict exists $latency_after $clock $corner registers]} {
      continue
    }
    lassign [dict get $entry registers] count low mean high
    lassign [dict get $latency_after $clock $corner registers] count_after low_after mean_after high_after
    puts [format "ECO clock slew latency %s %s: %d registers, min/mean/max %.1f/%.1f/%.1f ps before, %.1f/%.1f/%.1f ps after, skew %.1f ps before, %.1f ps after" \
            $clock $corner $count $low $mean $high $low_after $mean_after $high_after \
            [expr {$high - $low}] [expr {$high_after - $low_after}]]
    if {[dict exists $entry sram]} {
      dict for {pin arrival} [dict get $entry sram] {
        set after [dict get $latency_after $clock $corner sram $pin]
        if {abs($after - $arrival) >= 1.0} {
          puts [format "ECO clock slew SRAM clock %s %s %s: %.1f ps before, %.1f ps after" $clock $corner $pin $arrival $after]
        }
      }
    }
  }
}

# Compare the lite registers' mean arrival with the core registers'. The flow's
# constraints clock them by lite_clk_mux, the functional mode by lite_clk.
set lite ""
foreach name {lite_clk_mux lite_clk} {
  if {$lite eq "" && [dict exists $latency_before $name]} {
    set lite $name
  }
}
dict for {corner entry} [expr {$lite ne "" ? [dict get $latency_before $lite] : {}}] {
  if {![dict exists $entry registers] || ![dict exists $latency_before clk $corner registers]} {
    continue
  }
  set offsets {}
  foreach figures [list $latency_before $latency_after] {
    lappend offsets [expr {[lindex [dict get $figures $lite $corner registers] 2] - [lindex [dict get $figures clk $corner registers] 2]}]
  }
  puts [format "ECO clock slew lite match %s: lite registers %+.1f ps from the core mean before, %+.1f ps after" \
          $corner {*}$offsets]
}

set slacks_after [clock_slew_slacks]
dict for {corner sides} $slacks_before {
  dict for {side slack} $sides {
    puts "ECO clock slew $side slack $corner: $slack ps before, [dict get $slacks_after $corner $side] ps after"
  }
}
puts [format "ECO clock slew: %d buffers added, worst clock slew %.1f ps before, %.1f ps after at %s" \
        [llength $added] [lindex $worst_before 1] [lindex $::clock_slew_worst 1] [lindex $::clock_slew_worst 0]]
puts [format "ECO clock slew: worst register or macro clock pin %.1f ps at %s" \
        [lindex $::clock_slew_sink_worst 1] [lindex $::clock_slew_sink_worst 0]]
if {[llength $violations] > 0} {
  lassign [lindex $violations 0] worst_name worst_slew worst_target
  clock_slew_error [format "%d clock pins are still over their target, the worst %s at %.1f ps over %.1f ps" \
                      [llength $violations] $worst_name $worst_slew $worst_target]
}
