# Routed repair of the post-route ECO (sourced by flow/route_eco.tcl)
#
# laypnr's repair_routed_timing repairs on extracted parasitics, routes the touched
# nets again with detailed_route, extracts again and takes back rounds that lose.
# Setup repair removes no buffer, so that the port buffers stay, and hold repair adds
# buffers only at ends that miss the margin: with padding it put 3,094 hold buffers on
# a layout where 34 ends missed.
#
# It calls repair_design only where a pin is over the slew or capacitance limit that the
# session holds, so a -slew_margin alone never acts below the limit itself: a slew buffer
# input that this extraction read at 317.6 ps (limit 320) was left, and sign-off read
# 328.8 ps there. The session therefore holds the Liberty's slew limit (ECO_SLEW_LIMIT)
# less ECO_SLEW_MARGIN percent during the repair, and the limit itself again after it.
# Capacitance keeps ECO_CAP_MARGIN percent in hand; hold keeps the flow's margin.

set slew_aim [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
puts [format "ECO slew aim: %.1f ps, the limit of %s ps less %s%%" $slew_aim $::env(ECO_SLEW_LIMIT) $::env(ECO_SLEW_MARGIN)]
set_max_transition $slew_aim [current_design]

repair_routed_timing \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin 0 -cap_margin $::env(ECO_CAP_MARGIN)] \
  -repair_args [list -skip_buffer_removal] \
  -hold_args [list -hold_missed_only] \
  -setup_margin 0 \
  -hold_margin $::env(HOLD_SLACK_MARGIN)

set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
