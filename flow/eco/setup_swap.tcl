# Setup repair by threshold-voltage swap

# Settings
foreach name {SCRIPTS_DIR PLATFORM_DIR RCX_RULES CORNERS RESULTS_DIR DONT_USE_CELLS HOLD_SLACK_MARGIN
              SETUP_SWAP_INPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setup swap: $name is not set"
  }
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set project [file normalize [file join [file dirname [info script]] .. ..]]
set input $::env(SETUP_SWAP_INPUT)
set mode_sdc [setting SETUP_SWAP_SDC $project/constraints/func.sdc]
set mode [file rootname [file tail $mode_sdc]]
set check_only [setting SETUP_SWAP_CHECK 0]
if {$check_only} {
  set swap_list [setting SETUP_SWAP_LIST ""]
  if {$swap_list eq ""} {
    error "setup swap: a check needs SETUP_SWAP_LIST, the swaps of an earlier run"
  }
} else {
  set output [setting SETUP_SWAP_OUTPUT ""]
  if {$output eq ""} {
    error "setup swap: SETUP_SWAP_OUTPUT is not set"
  }
  set swap_list [setting SETUP_SWAP_LIST [file rootname $output].swaps]
}

# The router's extraction read up to 3.5 ps more setup slack at SS, and up to 4.9 ps
# more hold slack at FF, than sign-off's at single ends of the release 1.1 layout, so
# the setup target and the hold guard carry that much on top of sign-off's figures.
set target [setting SETUP_SWAP_TARGET 34]
set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_guard [expr {$hold_margin + [setting SETUP_SWAP_HOLD_OFFSET 5]}]
puts "ECO setup swap: mode $mode, [file tail $input], setup target $target ps, hold guard $hold_guard ps"

# Read both corners and the database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) setup_swap_$mode.spef]
write_spef $spef
read_spef $spef

# Read the mode's constraints once the wires are known, since the port budgets take
# their reference register from the arrivals. Annotate again afterwards, as sign-off
# does, because the timer keeps the reduced nets that those arrivals were taken on.
set ::clock_tree_built 1
read_sdc $mode_sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef $spef

# Find the corners
foreach scene [sta::scenes] {
  set scenes([$scene name]) $scene
}
foreach corner {slow fast} {
  if {![info exists scenes($corner)]} {
    error "setup swap: no $corner corner among [array names scenes]"
  }
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Ends under a slack, worst first, as {name pin slack}
proc ends_below {side limit} {
  set found {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -slack_max $limit] {
    set name [get_full_name [$end pin]]
    set slack [ps [$end slack]]
    if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 2]} {
      dict set found $name [list $name [$end pin] $slack]
    }
  }
  return [lsort -real -index 2 [lsort -index 0 [dict values $found]]]
}

# Worst slacks and ends under the target and margin
proc figures {} {
  global scenes target hold_margin
  return [dict create \
    setup [ps [sta::worst_slack_scene $scenes(slow) max]] \
    hold [ps [sta::worst_slack_scene $scenes(fast) min]] \
    late [llength [ends_below max $target]] \
    early [llength [ends_below min $hold_margin]]]
}

proc report_figures {label values} {
  puts [format "ECO %s: worst setup %.1f ps at SS, %d ends under the target; worst hold %.1f ps at FF,\
                %d ends under the %s ps margin at either corner" $label [dict get $values setup] \
          [dict get $values late] [dict get $values hold] [dict get $values early] $::hold_margin]
}

# Worst setup slack at an instance's outputs
proc setup_at {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set worst [expr {min($worst, [ps [$pin slack max]])}]
  }
  return $worst
}

# Worst hold slack at an instance's data pins, inputs too, since a register's twin
# asks for another hold time
proc hold_at {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    if {![sta::is_clock $pin]} {
      set worst [expr {min($worst, [ps [$pin slack min]])}]
    }
  }
  return $worst
}

# Swap a cell for another flavour. The flow marks the port buffers dont_touch so that
# repair never removes them, and a swap keeps them, so the mark is lifted around it.
proc swap {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $name $master
  $inst setDoNotTouch $kept
  if {[[$inst getMaster] getName] ne $master} {
    error "setup swap: $name did not become a $master"
  }
}

# Find the registers
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# Return the SLVT twin of an instance's LVT cell, or nothing where it may not be swapped.
# Cells that drive a clock are left alone, since a swap would move the tree's arrivals.
# The flow bars the scan flip-flops so that repair never sizes or adds them, but a
# flip-flop's own twin keeps its function, scan pins and footprint, so the bar is not
# applied to registers.
proc twin {inst} {
  global registers
  set cell [$inst liberty_cell]
  if {$cell eq "NULL" || ![regsub {_L$} [$cell name] _SL twin]} {
    return ""
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return ""
    }
  }
  if {![dict exists $registers [get_full_name $inst]]} {
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $twin]} {
        return ""
      }
    }
  }
  if {[sta::find_liberty_cell $twin] eq "NULL" || [[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  if {[[sta::sta_to_db_inst $inst] isDoNotTouch] && ![string match BUF* [$cell name]]} {
    return ""
  }
  return $twin
}

# Return {delay name twin} of the cells on an end's worst path that may be swapped:
# the logic by delay first, then the launching register, then the capturing register,
# whose twin needs less setup time
proc candidates {end tried} {
  global registers
  set path [sta::vertex_worst_slack_path [lindex [$end vertices] 0] max]
  if {$path eq "NULL"} {
    return {}
  }
  set pins [$path pins]
  set logic {}
  set last {}
  foreach out [lrange $pins 0 end-1] in [lrange $pins 1 end] {
    if {[$out is_top_level_port] || [$in is_top_level_port] || [sta::is_clock $out]
        || [sta::pin_direction $out] ne "output" || [$in instance] ne [$out instance]} {
      continue
    }
    set inst [$out instance]
    set name [get_full_name $inst]
    if {[dict exists $tried $name] || [set twin [twin $inst]] eq ""} {
      continue
    }
    set delay [expr {max([ps [$out arrival rise max]], [ps [$out arrival fall max]])
                     - max([ps [$in arrival rise max]], [ps [$in arrival fall max]])}]
    if {[dict exists $registers $name]} {
      lappend last [list $delay $name $twin]
    } else {
      lappend logic [list $delay $name $twin]
    }
  }
  if {![$end is_top_level_port]} {
    set inst [$end instance]
    set name [get_full_name $inst]
    if {[dict exists $registers $name] && ![dict exists $tried $name] && [set twin [twin $inst]] ne ""} {
      lappend last [list 0 $name $twin]
    }
  }
  return [concat [lsort -real -decreasing -index 0 [lsort -index 1 $logic]] $last]
}

# Where every instance stands
proc placement {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

# Pairs of swapped masters whose outline or pins differ, which the routed wires,
# ending on the old pin shapes, would no longer meet
proc footprint_changes {swaps} {
  set changed {}
  foreach {name masters} $swaps {
    set shapes {}
    foreach master_name $masters {
      set master [[ord::get_db] findMaster $master_name]
      set shape [list [$master getWidth] [$master getHeight]]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend shape [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
      }
      lappend shapes $shape
    }
    if {[lindex $shapes 0] ne [lindex $shapes 1]} {
      dict set changed $masters 1
    }
  }
  return [dict keys $changed]
}

# Judge the swaps: neither worst slack may fall further below its aim, and no more
# ends may miss the hold margin
proc judge {before after} {
  global target hold_margin
  set failures {}
  if {[dict get $after setup] < min($target, [dict get $before setup]) - 0.05} {
    lappend failures [format "worst setup fell from %.1f to %.1f ps" [dict get $before setup] [dict get $after setup]]
  }
  if {[dict get $after hold] < min($hold_margin, [dict get $before hold]) - 0.05} {
    lappend failures [format "worst hold fell from %.1f to %.1f ps" [dict get $before hold] [dict get $after hold]]
  }
  if {[dict get $after early] > [dict get $before early]} {
    lappend failures "[dict get $after early] ends miss the hold margin, [dict get $before early] before"
  }
  return $failures
}

# Count the placed standard cells and their SLVT flavours
set places_before [placement]
set standard_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [$master isBlock]} {
    continue
  }
  incr standard_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}

if {$check_only} {
  # Read the swaps of the earlier run, which must match the database
  set file [open $swap_list]
  set lines [split [read $file] "\n"]
  close $file
  if {![string match "# Generated by flow/eco/setup_swap.tcl*" [lindex $lines 0]]} {
    error "setup swap: $swap_list is no list of this stage"
  }
  set swaps {}
  foreach line [lrange $lines 1 end] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 3} {
      error "setup swap: unparsed line in $swap_list: $line"
    }
    lassign $line name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $new} {
      error "setup swap: $name is not a $new in [file tail $input]"
    }
    dict set swaps $name [list $old $new]
  }
  puts "ECO check of [dict size $swaps] swaps from [file tail $swap_list] in mode $mode"

  # Time the mode without the swaps and with them
  dict for {name masters} $swaps {
    swap $name [lindex $masters 0]
  }
  set before [figures]
  report_figures "before, mode $mode" $before
  dict for {name masters} $swaps {
    swap $name [lindex $masters 1]
  }
  set after [figures]
} else {
  set before [figures]
  report_figures "before, mode $mode" $before
  set swaps {}
  set tried {}

  # Swap the cells named by hand first. They may drive a clock, such as the leaf buffer
  # of a launching register, so only the checks at the end judge them.
  set named [setting SETUP_SWAP_CELLS ""]
  foreach name $named {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "setup swap: no instance $name to swap"
    }
    set old [[$inst getMaster] getName]
    if {![regsub {_L$} $old _SL new] || [sta::find_liberty_cell $new] eq "NULL"} {
      error "setup swap: $name is a $old, which has no SLVT twin"
    }
    swap $name $new
    dict set swaps $name [list $old $new]
    dict set tried $name 1
  }
  puts "ECO cells named by hand: [llength $named]"

  # Swap the cell with the longest delay on the worst path of each late end, one at a
  # time, until the end meets the target or has no cell left to swap. A swap stays
  # only if the paths through the cell or the end gain, the end loses nothing and the
  # cell's hold slack stays above the guard (or does not fall, where it was below the
  # guard already). The gain is also judged at the cell, because the adders' ends are
  # reached by many paths of nearly the same delay.
  set max_passes [setting SETUP_SWAP_PASSES 5]
  set stuck {}
  set pass 0
  set remaining 0
  while {$pass < $max_passes} {
    incr pass
    set gained 0
    set ends [ends_below max $target]
    foreach end $ends {
      lassign $end end_name end_pin
      while {[ps [$end_pin slack max]] < $target} {
        set options [candidates $end_pin $tried]
        if {![llength $options]} {
          dict set stuck $end_name 1
          break
        }
        lassign [lindex $options 0] delay name twin
        set inst [sta::find_instance $name]
        set old [[$inst liberty_cell] name]
        set end_before [ps [$end_pin slack max]]
        set setup_before [setup_at $inst]
        set hold_before [hold_at $inst]
        swap $name $twin
        set end_after [ps [$end_pin slack max]]
        set setup_after [setup_at $inst]
        set hold_after [hold_at $inst]
        dict set tried $name 1
        if {($setup_after <= $setup_before + 0.01 && $end_after <= $end_before + 0.01)
            || $end_after < $end_before - 0.01
            || ($hold_after < $hold_guard && $hold_after < $hold_before - 0.01)} {
          swap $name $old
          continue
        }
        dict set swaps $name [list $old $twin]
        dict unset stuck $end_name
        incr gained
      }
    }
    set remaining 0
    foreach end [ends_below max $target] {
      if {![dict exists $stuck [lindex $end 0]]} {
        incr remaining
      }
    }
    puts "ECO pass $pass: [llength $ends] late ends, [dict size $swaps] swaps so far,\
          [dict size $stuck] ends without a cell left to swap"
    if {!$gained || !$remaining} {
      break
    }
  }
  if {$remaining} {
    error "setup swap: $remaining late ends still had cells to swap after $max_passes passes"
  }
  set after [figures]
}

# Report the swaps by cell and kind
report_figures "after, mode $mode" $after
set kinds {}
set swapped_registers 0
set swapped_port_buffers 0
set swapped_clock_cells 0
dict for {name masters} $swaps {
  dict incr kinds [regsub {_ASAP7_75t_L$} [lindex $masters 0] {}]
  if {[dict exists $registers $name]} {
    incr swapped_registers
  }
  if {[[$block findInst $name] isDoNotTouch]} {
    incr swapped_port_buffers
  }
  foreach pin [get_pins -of_objects [sta::find_instance $name] -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      incr swapped_clock_cells
      break
    }
  }
}
puts "ECO swaps: [dict size $swaps] LVT to SLVT, none to RVT, no cell resized; registers $swapped_registers,\
      port buffers $swapped_port_buffers, clock cells $swapped_clock_cells"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $kinds]] {
  puts "ECO   $count $kind"
}
if {$check_only} {
  set share [expr {100.0 * $slvt_cells / $standard_cells}]
  puts [format "ECO SLVT share: %.2f%% of %d standard cells" $share $standard_cells]
} else {
  set share [expr {100.0 * ($slvt_cells + [dict size $swaps]) / $standard_cells}]
  puts [format "ECO SLVT share: %.2f%% of %d standard cells, %.2f%% before" $share $standard_cells \
          [expr {100.0 * $slvt_cells / $standard_cells}]]
}
set left [ends_below max $target]
if {$check_only} {
  puts "ECO ends under the $target ps target: [llength $left]"
} else {
  puts "ECO ends under the $target ps target: [llength $left], none with an LVT cell left on its worst path"
}
foreach end $left {
  puts [format "ECO   %.1f ps %s" [lindex $end 2] [lindex $end 0]]
}

# Fail on a loss of timing, a moved cell, a changed footprint or too many SLVT cells
set failures [judge $before $after]
set places_after [placement]
if {[dict size $places_after] != [dict size $places_before]} {
  lappend failures "the instance count changed"
}
dict for {name place} $places_before {
  if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
    lappend failures "$name moved"
    break
  }
}
foreach pair [footprint_changes $swaps] {
  lappend failures "footprint differs between [join $pair { and }]"
}
set slvt_limit [setting SETUP_SWAP_SLVT_LIMIT 25]
if {$share > $slvt_limit} {
  lappend failures [format "SLVT share %.2f%% over %s%%" $share $slvt_limit]
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "ECO FAIL $failure"
  }
  error "setup swap: [llength $failures] checks failed in mode $mode"
}

if {$check_only} {
  puts "ECO check passed in mode $mode"
} else {
  # Write the swaps and the database
  set file [open $swap_list w]
  puts $file "# Generated by flow/eco/setup_swap.tcl: instance, old cell, new cell"
  dict for {name masters} $swaps {
    puts $file [list $name {*}$masters]
  }
  close $file
  write_db $output
  puts "ECO wrote [file tail $output] and [file tail $swap_list]"
}
