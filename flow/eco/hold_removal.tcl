# AXI4-Lite hold buffer removal

# Report progress
proc hold_removal_progress {text} {
  puts "Hold removal: $text"
  flush stdout
}

# Read the settings
foreach name {HOLD_REMOVAL_LIST HOLD_SLACK_MARGIN RCX_RULES FAST_LIB_FILES SLOW_LIB_FILES \
                MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold removal: $name is not set"
  }
}
set project [file normalize [file join [file dirname [info script]] .. ..]]
set stem [file rootname $::env(HOLD_REMOVAL_LIST)]
set margin $::env(HOLD_SLACK_MARGIN)
# The AXI4-Lite hold paths of release 1.1 read up to 5.7 ps more slack on the flow's
# extraction than at sign-off, so a removal must leave this much over the margin.
set guard [expr {[info exists ::env(HOLD_REMOVAL_GUARD)] ? $::env(HOLD_REMOVAL_GUARD) : 6}]
set aim [expr {$margin + $guard}]
# Lowest setup slack (ps) down to which a path may lose slack
set setup_floor 30

# Check the session
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "hold removal: the design has no routed wires"
}
if {[llength [sta::get_modes]] != 1 || [sta::cmd_mode_name] ne "default"} {
  error "hold removal: the session must hold the flow's constraints alone, in the default mode"
}
if {[llength [get_ports -quiet s_axil_*]] == 0} {
  error "hold removal: the design has no AXI4-Lite ports (s_axil_*)"
}

# Extract the routed wires and time them
proc extract_wires {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  file delete $spef
}

proc scene_slack {scene side} {
  sta::format_time [sta::worst_slack_scene [sta::find_scene $scene] $side] 1
}

proc slack_figures {} {
  format "hold %s ps (func, FF), %s ps (shift, FF), setup %s ps (func, SS)" \
    [scene_slack hold_func min] [scene_slack hold_shift min] [scene_slack setup_func max]
}

# Open the incremental global route
global_route -start_incremental

# Set the flow's constraints aside
# The first set_mode empties the default mode. The constraints come back from this copy
# at the end, and stay out while the sign-off modes are read, because the port budgets
# would also take clock arrivals from the flow's scenes while these have clocks.
set flow_sdc ${stem}_flow.sdc
write_sdc -no_timestamp $flow_sdc
set flow_scenes [sta::scenes]
set_mode flow

# Read both sign-off modes at FF
set_mode func
define_scene hold_func -mode func -liberty $::env(FAST_LIB_FILES)
set_mode shift
define_scene hold_shift -mode shift -liberty $::env(FAST_LIB_FILES)
extract_wires ${stem}_judge.spef
set ::clock_tree_built 1
read_sdc -mode func [file join $project constraints func.sdc]
read_sdc -mode shift [file join $project constraints shift.sdc]

# Add setup at SS
# The scene joins once the budgets are read, so that they take the clock arrivals at FF
# alone, as sign-off does there. Its input budgets then start from the register chosen at
# FF, which moves its setup figures before and after the removal alike.
define_scene setup_func -mode func -liberty $::env(SLOW_LIB_FILES)
extract_wires ${stem}_judge.spef
hold_removal_progress "before: [slack_figures]"

proc early_delay {name} {
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
            [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}
}

# Find the hold buffers behind the AXI4-Lite inputs
# A buffer that a port drives directly is the port's buffer, which sign-off wants kept.
set candidates {}
set hold_buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} {
    continue
  }
  incr hold_buffers
  set input_net [[$inst findITerm A] getNet]
  if {[$inst isDoNotTouch] || [llength [$input_net getBTerms]] > 0} {
    continue
  }
  set buses {}
  foreach start [get_fanin -to [get_pins $name/A] -startpoints_only -flat] {
    if {[get_property $start is_port] && [regexp {^s_axil_([a-z]+)} [get_full_name $start] -> bus]} {
      lappend buses $bus
    }
  }
  if {[llength $buses] > 0} {
    lappend candidates [list $name [format %.2f [early_delay $name]] [join [lsort -unique $buses] +]]
  }
}
if {$hold_buffers == 0} {
  error "hold removal: the design has no hold buffers (hold*)"
}
hold_removal_progress "[llength $candidates] of $hold_buffers hold buffers lie behind the AXI4-Lite inputs"

proc driver_pin {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    }
  }
  return [get_ports [[lindex [$net getBTerms] 0] getName]]
}

proc term_pin {term} {
  get_pins [[$term getInst] getName]/[[$term getMTerm] getName]
}

# Take the buffers out one at a time, the shortest first
# Each buffer's loads move to its input net and the timer is asked again, so the buffers
# further along a chain see what the earlier removals took. Until the nets are routed,
# the timer estimates the wires to the moved pins.
set decisions {}
set removed {}
set moved {}
set merged {}
set short 0
set refused 0
foreach entry [lsort -real -index 1 [lsort -index 0 $candidates]] {
  lassign $entry name delay group
  set inst [$block findInst $name]
  set input [$inst findITerm A]
  set input_net [$input getNet]
  set output_net [[$inst findITerm Y] getNet]
  set output [get_pins $name/Y]
  set delay [early_delay $name]
  set estimate [expr {min([get_property $output slack_min_rise], [get_property $output slack_min_fall]) - $delay}]
  set row [list $name [[$inst getMaster] getName] $group [format %.1f $delay] \
             [format %.1f [get_property $output slack_min]] [format %.1f $estimate]]
  if {$estimate < $aim} {
    lappend decisions [concat $row - kept]
    incr short
    continue
  }
  set driver [driver_pin $input_net]
  set hold_before [get_property $driver slack_min]
  set setup_before [get_property $driver slack_max]
  set loads {}
  foreach term [$output_net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }

  $input disconnect
  foreach term $loads {
    $term disconnect
    $term connect $input_net
  }

  # Judge the moved loads and the driver's other paths
  set worst 1e9
  foreach term $loads {
    set worst [expr {min($worst, [get_property [term_pin $term] slack_min])}]
  }
  set hold_after [get_property $driver slack_min]
  set setup_after [get_property $driver slack_max]
  if {$worst >= $aim && $hold_after >= min($hold_before, $aim)
      && $setup_after >= min($setup_before, $setup_floor)} {
    lappend decisions [concat $row [format %.1f $worst] removed]
    lappend removed [list $name $group]
    dict unset moved [get_full_name [get_pins $name/A]]
    foreach term $loads {
      dict set moved [get_full_name [term_pin $term]] 1
    }
    dict unset merged [$output_net getName]
    if {![dict exists $merged [$input_net getName]]} {
      dict set merged [$input_net getName] [list [get_full_name $driver] $setup_before]
    }
    continue
  }

  # Put the buffer back
  foreach term $loads {
    $term disconnect
    $term connect $output_net
  }
  $input connect $input_net
  lappend decisions [concat $row [format %.1f $worst] kept]
  incr refused
}
hold_removal_progress "[llength $removed] to remove, $short kept by their estimate, $refused kept after timing"

# Delete the buffers and unroute the nets that took their loads
foreach entry $removed {
  set inst [$block findInst [lindex $entry 0]]
  set output_net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
foreach name [dict keys $merged] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Fill the freed sites where the rows were filled, with the same filler cells
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
if {[dict size $fillers] > 0} {
  filler_placement [lsort [dict keys $fillers]]
}

# Route the changed nets
hold_removal_progress "routing [dict size $merged] nets"
global_route -end_incremental
set drc_report ${stem}_route_drc.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $drc_report -verbose 1
if {[file size $drc_report] > 0} {
  error "hold removal: detailed routing left violations, listed in $drc_report"
}

# Check the removals on the routed wires
extract_wires ${stem}_judge.spef
set failed {}
foreach pin [dict keys $moved] {
  set slack [get_property [get_pins $pin] slack_min]
  if {$slack < $aim} {
    lappend failed "$pin hold [format %.1f $slack] ps"
  }
}
dict for {name entry} $merged {
  lassign $entry driver setup_before
  set slack [get_property [get_pins $driver] slack_max]
  if {$slack < min($setup_before, $setup_floor)} {
    lappend failed "$driver setup [format %.1f $slack] ps, [format %.1f $setup_before] ps before"
  }
}
hold_removal_progress "after: [slack_figures]"
if {[llength $failed] > 0} {
  error "hold removal: [llength $failed] pins miss after routing: [join [lrange $failed 0 9] {; }]"
}

# Write the removed cells and the decisions
set list [open $::env(HOLD_REMOVAL_LIST) w]
puts $list "# Generated by flow/eco/hold_removal.tcl: the hold buffers that it removed, one a line"
foreach name [lsort [lmap entry $removed { lindex $entry 0 }]] {
  puts $list $name
}
close $list
set table [open ${stem}_decisions.tsv w]
puts $table "# Generated by flow/eco/hold_removal.tcl: hold at FF in func and shift, setup at SS in func,\
  aim [format %.1f $aim] ps"
puts $table [join {buffer cell ports delay_ps through_ps estimate_ps moved_ps decision} \t]
foreach row $decisions {
  puts $table [join $row \t]
}
close $table
set counts {}
foreach entry $removed {
  dict incr counts [lindex $entry 1]
}
hold_removal_progress "removed [llength $removed] of [llength $candidates] by port group:\
  [join [lmap {group count} [lsort -stride 2 $counts] { list $group $count }] {, }]"

# Bring back the flow's constraints
# The scenes of the sign-off modes stay, so later timing in this session sees them too.
read_sdc -mode flow $flow_sdc
file delete $flow_sdc
set_mode flow
set flow_hold 1e9
foreach scene $flow_scenes {
  set flow_hold [expr {min($flow_hold, [sta::worst_slack_scene $scene min])}]
}
hold_removal_progress "the flow's constraints now read [sta::format_time $flow_hold 1] ps of hold,\
  and a hold repair against them would put buffers back"
