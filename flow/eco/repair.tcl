# Timing of the patched block

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_STAGE_IN).odb $::env(ECO_STAGE_IN).sdc
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] .. port_buffers.tcl]

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(HOLD_CELLS)
set ::clock_tree_built 1
set port_buffers [port_buffers_dont_touch 0]

# Repair the new paths with the cells of release 1.1 locked where they stand and held
# at their size
set start_cells [eco_hold_start_cells $::env(RESULTS_DIR)/7_0_start_cells.txt]
source $::env(ECO_REPAIR_TCL)
eco_release_cells $start_cells

set kept [port_buffers_dont_touch 1]
if {$kept < $port_buffers} {
  error "eco timing: the repair took out [expr {$port_buffers - $kept}] port buffers"
}

# Closing figures on the router's extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_4_timing.spef
read_spef $::env(RESULTS_DIR)/7_4_timing.spef
puts "ECO timing cells: $cells_before before, [llength [$block getInsts]] after"
puts "ECO timing slew violations: [sta::max_slew_violation_count]"
puts "ECO timing capacitance violations: [sta::max_capacitance_violation_count]"
puts "ECO timing worst setup slack: [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts "ECO timing worst hold slack: [sta::format_time [sta::worst_slack_cmd min] 1] ps"
write_db $::env(RESULTS_DIR)/7_4_timing.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/7_4_timing.sdc

# Put back the start's fill cells that still fit, for the flow's fill step to finish
lassign [eco_restore_fillers $::env(RESULTS_DIR)/7_0_fillers.txt] restored left
puts "ECO fill cells of the start: $restored put back, $left left out"
set out [open $::env(RESULTS_DIR)/7_4_fillers_left.txt w]
puts -nonewline $out [join [eco_fillers_left $::env(RESULTS_DIR)/7_0_fillers.txt] "\n"]
close $out
write_db $::env(RESULTS_DIR)/5_2_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_1_grt.sdc
