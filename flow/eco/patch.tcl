# Functional patch of the routed block

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_0_start.odb 7_0_start.sdc
source $::env(ECO_EDITS)
source [file join [file dirname [info script]] eco_common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set cells_before [llength [$block getInsts]]

# Record the fill cells of the start, then take them out for the new cells
eco_save_fillers $::env(RESULTS_DIR)/7_0_fillers.txt
remove_fillers
set start_names [dict create]
set start_list [open $::env(RESULTS_DIR)/7_0_start_cells.txt w]
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
  puts $start_list [$inst getName]
}
close $start_list
if {[info exists ::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

# Add the new nets and cells, placed first where their loads are
set touched [dict create]
foreach net_name $eco_new_nets {
  odb::dbNet_create $block $net_name
}
foreach entry $eco_new_cells {
  lassign $entry name master_name x y
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    error "eco patch: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach entry $eco_connections {
  lassign $entry name pin net_name
  eco_connect [$block findInst $name] $pin [$block findNet $net_name] touched
}

# Move the changed registers' D and CLK pins to their new nets
foreach entry $eco_rewired {
  lassign $entry name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net != "NULL"} {
    dict set touched [$old_net getName] 1
    $iterm disconnect
  }
  eco_connect [$block findInst $name] $pin [$block findNet $net_name] touched
}

# Sweep the cells that no longer drive anything: inputs first, since the swept cells
# also drive one another
set removed 0
set swept {}
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "eco patch: no cell $name to remove"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$iterm isInputSignal]} {
      dict set touched [$net getName] 1
      $iterm disconnect
    }
  }
  lappend swept $inst
}
foreach inst $swept {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      error "eco patch: [$inst getName] still drives [$net getName]"
    }
    dict set touched [$net getName] 1
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  incr removed
}

# Sweep the clock buffers whose registers all moved behind the new gates
set clock_removed {}
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set output_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      }
    }
    if {$output_net != "" && $output_net != "NULL" && [llength [$output_net getITerms]] > 1} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
      }
    }
    lappend clock_removed [$inst getName]
    odb::dbInst_destroy $inst
    set found 1
  }
}
set removed_list [open $::env(RESULTS_DIR)/7_1_removed.txt w]
foreach name [concat $eco_removed $clock_removed] {
  puts $removed_list $name
}
close $removed_list
set nets_destroyed [eco_destroy_empty_nets touched]

# Buffer the new and changed nets that break a slew, capacitance or fanout limit, with
# every other net held as routed and every standing cell held at its size, since a
# larger cell would have to move
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}

# Legalize the new cells around the standing ones, which stay where they are
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} {
    lappend new_insts $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
eco_place $new_insts

# Route the changed nets again
set rerouted [eco_reroute touched]
global_route -end_incremental
detailed_route {*}[eco_route_args]

puts "ECO patch: [llength $new_insts] cells added, $removed removed, [llength $clock_removed] clock buffers removed, $nets_destroyed nets removed, $rerouted nets rerouted"
puts "ECO patch cells: $cells_before before, [llength [$block getInsts]] after"
write_db $::env(RESULTS_DIR)/7_1_patch.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/7_1_patch.sdc
