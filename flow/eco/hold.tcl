# Hold buffers of the flow's launch on the AXI4-Lite inputs

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_STAGE_IN).odb $::env(ECO_STAGE_IN).sdc
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Time the routed wires as extracted
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_4_hold_start.spef
read_spef $::env(RESULTS_DIR)/7_4_hold_start.spef

# Remove the buffers that neither sign-off mode needs, and route their nets again. Cells
# held from change are freed for it, since a hold buffer can stand in front of a port's
# buffer, and are held again afterwards.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held [$inst getName]
  }
}
source [file join [file dirname [info script]] hold_removal.tcl]
set lost 0
foreach name $held {
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    incr lost
  } else {
    $inst setDoNotTouch 1
  }
}
if {$lost > 0} {
  error "eco hold: the removal took out $lost cells that were held from change"
}

puts "ECO hold cells: $cells_before before, [llength [$block getInsts]] after"
write_db $::env(RESULTS_DIR)/7_4_hold.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/7_4_hold.sdc
