# Routed repair of the post-route ECO (sourced by flow/route_eco.tcl)
#
# laypnr's repair_routed_timing repairs on extracted parasitics, routes the touched
# nets again with detailed_route, extracts again and takes back rounds that lose.
# Slew and capacitance keep ECO_SLEW_MARGIN and ECO_CAP_MARGIN percent in hand for the
# difference between this extraction and sign-off's; hold keeps the flow's margin.
# Setup repair removes no buffer, so that the port buffers stay, and hold repair adds
# buffers only at ends that miss the margin: with padding it put 3,094 hold buffers on
# a layout where 34 ends missed.

repair_routed_timing \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)] \
  -repair_args [list -skip_buffer_removal] \
  -hold_args [list -hold_missed_only] \
  -setup_margin 0 \
  -hold_margin $::env(HOLD_SLACK_MARGIN)
