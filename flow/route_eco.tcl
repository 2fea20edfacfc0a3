# Post-route ECO
#
# Starts from the routed database before fill and repairs, on extracted parasitics,
# the slew, capacitance, setup and hold misses that the estimates of global routing
# did not show. The repair step (ROUTED_REPAIR_TCL) buffers and resizes, routes the
# touched nets again and extracts again until the layout meets its limits or no round
# gains. The result is this variant's 5_2_route.odb, from which the flow's fill, final
# report and GDS steps go on.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_routed.odb 5_1_grt.sdc

# The cells that the flow may use, with the hold delay cells freed as in the
# earlier repairs
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use $::env(HOLD_CELLS)
set ::clock_tree_built 1

# The port buffers, which sign-off wants at each switching port, are freed so that
# the repair can resize them; the repair removes no buffer (ROUTED_REPAIR_TCL)
source [file join [file dirname [info script]] port_buffers.tcl]
set port_buffers [port_buffers_dont_touch 0]

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# Trim the lite clock's delay chain on extracted wires, which put the lite registers 4 to
# 6 ps away from the tree stage's estimate. Only the threshold-voltage flavours of each
# stage's cell are tried: they share its footprint and pins, so no wire changes.
source [file join [file dirname [info script]] clock_match.tcl]
proc vt_flavours {master_name} {
  regsub {_(L|SL)$} $master_name "" base
  return [list ${base}_L ${base}_SL]
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_lite_trim.spef
read_spef $::env(RESULTS_DIR)/5_2_lite_trim.spef
lite_match_setup
set stages [lite_delay_stages]
set lite_before [lite_error {}]
set lite_after [trim_stages $stages vt_flavours {}]
puts [format "ECO lite_clk delay chain: %d stages (%s), lite registers %.1f ps early before the trim, %.1f ps after (slow)" \
        [llength $stages] [join [lmap stage $stages {[$stage getMaster] getName}] " "] $lite_before $lite_after]

# Repair on extracted parasitics
source $::env(ROUTED_REPAIR_TCL)

# Every port keeps its buffer
set kept [port_buffers_dont_touch 1]
puts "ECO port buffers: $port_buffers before, $kept after"
if {$kept < $port_buffers} {
  error "post-route ECO: the repair took out [expr {$port_buffers - $kept}] port buffers"
}

# Write the database before the closing extraction, which keeps no router patches
write_db $::env(RESULTS_DIR)/5_2_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_2_route.sdc

# Closing figures on the extracted layout, each on its own line for the log
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
read_spef $::env(RESULTS_DIR)/5_2_route.spef
set cells_after [llength [$block getInsts]]
puts "ECO cells: $cells_before before, $cells_after after"
puts "ECO slew violations: [sta::max_slew_violation_count]"
puts "ECO capacitance violations: [sta::max_capacitance_violation_count]"
puts "ECO worst setup slack: [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts "ECO worst hold slack: [sta::format_time [sta::worst_slack_cmd min] 1] ps"
report_check_types -max_slew -max_capacitance -violators
