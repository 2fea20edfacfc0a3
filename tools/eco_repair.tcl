# Repair of the ECO's new paths on extracted parasitics (sourced by flow/eco/timing.tcl)
#
# The router's repair_routed_timing repairs limits, hold and setup on extracted
# parasitics, routes the touched nets again with detailed_route and extracts again,
# taking back rounds that lose. The cells of release 1.1 are locked and held at their
# size by the stage, so the repair works with new cells alone. Setup aims at no more
# than a met check here: the threshold-voltage swaps after it set the margin.

repair_routed_timing \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)] \
  -repair_args [list -skip_buffer_removal -skip_cell_moves] \
  -hold_args [list -hold_missed_only] \
  -setup_margin 0 \
  -hold_margin $::env(HOLD_SLACK_MARGIN)
