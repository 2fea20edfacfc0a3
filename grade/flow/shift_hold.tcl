# Hold repair in scan shift

foreach name {SCRIPTS_DIR PLATFORM_DIR RCX_RULES RESULTS_DIR DONT_USE_CELLS HOLD_CELLS HOLD_SLACK_MARGIN
              SHIFT_HOLD_INPUT SHIFT_HOLD_OUTPUT SHIFT_HOLD_SDC SHIFT_HOLD_REPAIR_TCL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "shift hold: $name is not set"
  }
}
set project [file normalize [file join [file dirname [info script]] .. ..]]

# Read both corners and the database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SHIFT_HOLD_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(HOLD_CELLS)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Free the port buffers for the repair, which removes none
source [file join $project flow port_buffers.tcl]
set port_buffers [port_buffers_dont_touch 0]

# Read the shift mode's constraints once the wires are extracted, since the port budgets
# take their reference register from the clock arrivals
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) shift_hold.spef]
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SHIFT_HOLD_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef $spef

proc hold_figures {label} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set late 0
  foreach end [sta::find_timing_paths -path_delay min -group_path_count 1000000 -slack_max \
                 [sta::time_ui_sta $::env(HOLD_SLACK_MARGIN)]] {
    incr late
  }
  puts [format "ECO shift hold %s: worst hold %.1f ps, %d ends under the %s ps margin" \
          $label $worst $late $::env(HOLD_SLACK_MARGIN)]
}
hold_figures before

# Repair hold on extracted parasitics in the shift mode alone
source $::env(SHIFT_HOLD_REPAIR_TCL)

# Every port keeps its buffer
set kept [port_buffers_dont_touch 1]
if {$kept < $port_buffers} {
  error "shift hold: the repair took out [expr {$port_buffers - $kept}] port buffers"
}
puts "ECO shift hold cells: $cells_before before, [llength [$block getInsts]] after"
write_db $::env(SHIFT_HOLD_OUTPUT)
file delete $spef

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
hold_figures after
file delete $spef
