# Hold repair of the 1.15 GHz grade in scan shift (sourced by grade/flow/shift_hold.tcl)
#
# laypnr's repair_routed_timing under the shift mode's constraints alone: hold repair at
# ends that miss the flow's margin, no slew or capacitance repair (the post-route ECO has
# done that), and no setup margin, since shift setup has nanoseconds in hand.

repair_routed_timing \
  -rounds 4 \
  -skip_design \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -repair_args [list -skip_buffer_removal] \
  -hold_args [list -hold_missed_only] \
  -setup_margin 0 \
  -hold_margin $::env(HOLD_SLACK_MARGIN)
