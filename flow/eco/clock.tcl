# Clock slew of the patched block

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_STAGE_IN).odb $::env(ECO_STAGE_IN).sdc
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set cells_before [llength [[ord::get_db_block] getInsts]]

# Buffer the clock wires whose pins are over the limit of the constraints
source [file join [file dirname [info script]] clock_slew.tcl]

puts "ECO clock cells: $cells_before before, [llength [[ord::get_db_block] getInsts]] after"
write_db $::env(RESULTS_DIR)/7_2_clock.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/7_2_clock.sdc
