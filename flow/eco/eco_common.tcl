# Shared steps of the ECO stages

# Connect a pin and mark its net as changed
proc eco_connect {inst pin net touched_name} {
  upvar $touched_name touched
  if {$inst == "NULL" || $net == "NULL"} {
    error "eco: no cell or net for pin $pin"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

proc eco_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc eco_input_iterm {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    error "eco: [$inst getName] is not a buffer of the clock tree"
  }
  return [lindex $inputs 0]
}

# Write the fill cells' names and places, to put back those that the change leaves free
proc eco_save_fillers {path} {
  set out [open $path w]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] == "CORE_SPACER"} {
      lassign [$inst getLocation] x y
      puts $out "[$inst getName] [$master getName] $x $y [$inst getOrient]"
    }
  }
  close $out
}

# Put back every recorded fill cell whose sites are still free
proc eco_restore_fillers {path} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] == "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  set left 0
  set in [open $path]
  while {[gets $in line] >= 0} {
    lassign $line name master_name x y orient
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
          set free 0
          break
        }
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    } else {
      incr left
    }
  }
  close $in
  return [list $restored $left]
}

# Remove the changed nets that have no pins left
proc eco_destroy_empty_nets {touched_name} {
  upvar $touched_name touched
  set block [ord::get_db_block]
  set destroyed 0
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net == "NULL"} {
      dict unset touched $net_name
      continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      dict unset touched $net_name
      incr destroyed
    }
  }
  return $destroyed
}

# Legalize new or resized cells with every other cell locked where it stands
proc eco_place {insts} {
  set block [ord::get_db_block]
  set movable [dict create]
  foreach inst $insts {
    dict set movable [$inst getName] 1
  }
  set locked {}
  set places [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $movable [$inst getName]]} {
      continue
    }
    if {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    dict set places [$inst getName] [$inst getLocation]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] != [$inst getLocation]} {
      incr moved
    }
  }
  if {$moved > 0} {
    error "eco: legalization moved $moved standing cells"
  }
  check_placement -verbose
}

# Take off the wires of the changed nets, which the router then routes again
proc eco_reroute {touched_name} {
  upvar $touched_name touched
  set block [ord::get_db_block]
  set count 0
  foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net == "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}

proc eco_route_args {} {
  set args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]
  if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) != ""} {
    lappend args -or_seed $::env(OR_SEED)
  }
  return $args
}

# Lock the cells of the start where they stand and hold them at their size, so that a
# repair works with new cells alone; returns the cells held
proc eco_hold_start_cells {path} {
  set block [ord::get_db_block]
  set held {}
  set in [open $path]
  while {[gets $in name] >= 0} {
    set inst [$block findInst $name]
    if {$inst == "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    if {[$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  close $in
  return $held
}

proc eco_release_cells {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 0
  }
}

# Names of the recorded fill cells that are not in the design
proc eco_fillers_left {path} {
  set block [ord::get_db_block]
  set left {}
  set in [open $path]
  while {[gets $in line] >= 0} {
    set name [lindex $line 0]
    if {[$block findInst $name] == "NULL"} {
      lappend left $name
    }
  }
  close $in
  return $left
}
