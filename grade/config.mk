# Wolin-FAU flow settings of the 1.15 GHz grade
#
# The grade starts from the block's own settings and changes only what follows.

include $(dir $(DESIGN_CONFIG))../flow/config.mk

# Routed clock slew
# The grade's routed clock slew stage holds the tree to its constraints' clock-path limit
# alone, with no clock-pin target of its own: its clock pins meet sign-off's 60 ps at the
# typical corner without one
export ECO_CLOCK_PIN_SLEW =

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
# Port registers within PORT_CLOCK_AIM ps of the mean clock arrival at the slow corner, on
# the tree's estimate: sign-off allows 43.5 ps at the routed layout, and on the first layout
# the early branches' estimate was within 5 ps of sign-off's figure, the adders' delayed
# registers within 30 ps. The step adds buffers of PORT_CLOCK_DELAY_CELL, counting
# PORT_CLOCK_STEP ps for each when it picks a branch (a BUFx4f added 15 to 21 ps on the
# grade's tree, a BUFx2 44 ps ahead of a BUFx12f), in at most PORT_CLOCK_ROUNDS rounds. The
# inputs that the functional mode holds constant (test_mode, scan_en) or bounds by a path
# delay (the resets) capture into no port register at sign-off. The same aim keeps the
# scan chains' ends near the mean.
export PORT_CLOCK_AIM = 20
export PORT_CLOCK_STEP = 25
export PORT_CLOCK_DELAY_CELL = BUFx4f_ASAP7_75t_L
export PORT_CLOCK_ROUNDS = 4
export PORT_CLOCK_UNTIMED_INPUTS = test_mode scan_en rst_n lite_rst_n
