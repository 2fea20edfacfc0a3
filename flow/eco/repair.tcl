# Repair of the patched block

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
write_spef $::env(RESULTS_DIR)/7_3_repair.spef
read_spef $::env(RESULTS_DIR)/7_3_repair.spef
puts "ECO repair cells: $cells_before before, [llength [$block getInsts]] after"
puts "ECO repair slew violations: [sta::max_slew_violation_count]"
puts "ECO repair capacitance violations: [sta::max_capacitance_violation_count]"
puts "ECO repair worst setup slack: [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts "ECO repair worst hold slack: [sta::format_time [sta::worst_slack_cmd min] 1] ps"
write_db $::env(RESULTS_DIR)/7_3_repair.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/7_3_repair.sdc
