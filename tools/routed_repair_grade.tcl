# Routed repair of the 1.15 GHz grade's post-route ECO (sourced by flow/route_eco.tcl)
#
# As routed_repair.tcl, with more rounds. On the grade's first layouts the routed slack
# lay 65 to 142 ps below zero, and laypnr's repair_routed_timing ended after a round or
# two with RCX-0970 (setup too far from its target for new wires to pay). -all_gains routes
# a round for any gain, -more_rounds adds the rounds for near misses, faster layers and
# late nets, and -rounds 8 allows that many rounds of all kinds.

# The setup margin is ROUTED_SETUP_MARGIN ps where the level sets it, else zero.

# The limit rounds took out two port buffers on the grade's layout, which every switching
# port must keep, so the port buffers stay marked for this repair. flow/route_eco.tcl
# defines port_buffers_dont_touch.
port_buffers_dont_touch 1

repair_routed_timing \
  -rounds 8 \
  -more_rounds \
  -all_gains \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)] \
  -repair_args [list -skip_buffer_removal] \
  -hold_args [list -hold_missed_only] \
  -setup_margin [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 0}] \
  -hold_margin $::env(HOLD_SLACK_MARGIN)
