# Wolin-FAU flow settings of release 1.2.1
#
# Release 1.2.1 starts from the block's own settings, takes the tree stage of the
# 1.15 GHz grade, and changes only what follows.

include $(dir $(DESIGN_CONFIG))../flow/config.mk

# Clock tree
# The grade's tree completion, with the port clock balance, the scan chain ends and the
# grade's delays ahead of the modular adders' clock gates
export POST_CTS_TCL = $(PROJECT_DIR)/grade/flow/cts_finish.tcl
export ADDER_CLOCK_DELAYS = \
  u_fold.u_adder.u_sum_gate.u_icg {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L} \
  u_fold.u_adder.u_result_gate.u_icg {BUFx2_ASAP7_75t_L} \
  u_accumulator.u_adder.u_sum_gate.u_icg {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L} \
  u_accumulator.u_adder.u_result_gate.u_icg {BUFx2_ASAP7_75t_L} \
  u_cross_term.u_adder.u_sum_gate.u_icg {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L} \
  u_cross_term.u_adder.u_result_gate.u_icg {BUFx2_ASAP7_75t_L}
export PORT_CLOCK_AIM = 20
export PORT_CLOCK_STEP = 25
export PORT_CLOCK_DELAY_CELL = BUFx4f_ASAP7_75t_L
export PORT_CLOCK_ROUNDS = 4
export PORT_CLOCK_UNTIMED_INPUTS = test_mode scan_en rst_n lite_rst_n
# Timing repair after the tree aims 40 ps above zero, as in the grade, for the setup
# that routing takes from the tree's estimate
export SETUP_SLACK_MARGIN = 40
