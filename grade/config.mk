# Wolin-FAU flow settings of the 1.15 GHz grade
#
# The grade starts from the block's own settings and changes only what follows.

include $(dir $(DESIGN_CONFIG))../flow/config.mk

# Clock tree
# Timing repair after the tree aims 40 ps above zero. On the grade's first layout, repaired
# to zero there, the ends of the modular adders and of the Z2 and E read register lost 40 to
# 124 ps between the tree's estimate and the routed extraction, and the post-route repair
# won little of it back where the wires crowd.
export SETUP_SLACK_MARGIN = 40
# The post-tree hook first delays the modular adders' clock gates, by these cells ahead
# of each gate's clock pin, then completes the tree as the block does.
export POST_CTS_TCL = $(PROJECT_DIR)/grade/flow/cts_finish.tcl
export ADDER_CLOCK_DELAYS = \
  u_fold.u_adder.u_sum_gate.u_icg {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L} \
  u_fold.u_adder.u_result_gate.u_icg {BUFx2_ASAP7_75t_L} \
  u_accumulator.u_adder.u_sum_gate.u_icg {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L} \
  u_accumulator.u_adder.u_result_gate.u_icg {BUFx2_ASAP7_75t_L} \
  u_cross_term.u_adder.u_sum_gate.u_icg {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L} \
  u_cross_term.u_adder.u_result_gate.u_icg {BUFx2_ASAP7_75t_L}
