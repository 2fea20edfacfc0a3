# Repair after global routing

# Time the globally routed wires, with the hold delay cells freed again, since
# the flow's step bars them once more ahead of this hook
estimate_parasitics -global_routing
unset_dont_use $::env(HOLD_CELLS)
source [file join [file dirname [info script]] port_buffers.tcl]
report_worst_slack -max
report_worst_slack -min

# Repair slew and capacitance with the port buffers free to be resized, then timing
# as GLOBAL_ROUTE_REPAIR_ARGS says with them kept
port_buffers_dont_touch 0
repair_design_helper
port_buffers_dont_touch 1
repair_timing_helper {*}$::env(GLOBAL_ROUTE_REPAIR_ARGS) {*}$::env(HOLD_REPAIR_ARGS)

# Legalize and route the changed nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
