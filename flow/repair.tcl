# Setup repair after placement

# The flow's own step after detailed placement forgets the barred cells and
# repairs hold against ideal clocks, so repair setup here instead.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)

# Put back the port buffers that the repair took out, where the level asks for it
# The repair rebuilds cones of logic across the marked port buffers, and on the
# derivative's third layout one input port (s_axis_tdata[222]) was left driving its logic
# and a register directly, which sign-off's electrical check fails. The grade's layouts
# pass that check without the step, and the two buffers that it puts back there change
# the grade's layout from this stage on.
if {[info exists ::env(PORT_BUFFERS_AFTER_REPAIR)] && $::env(PORT_BUFFERS_AFTER_REPAIR)} {
  source [file join [file dirname [info script]] port_buffers.tcl]
  puts "Port buffers put back after the repair: [insert_port_buffers]"
  puts "Port buffers kept: [port_buffers_dont_touch 1]"
}
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
