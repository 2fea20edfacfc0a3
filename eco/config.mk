# Wolin-FAU flow settings of release 1.2.1
#
# Release 1.2.1 starts from the block's own settings, takes the tree stage of the
# 1.15 GHz grade, and changes only what follows.

include $(dir $(DESIGN_CONFIG))../flow/config.mk

# Clock tree
# The grade's tree completion, with the port clock balance and the scan chain ends, and
# no adder clock delays, which the grade needs only at 870 ps
export POST_CTS_TCL = $(PROJECT_DIR)/grade/flow/cts_finish.tcl
export ADDER_CLOCK_DELAYS =
export PORT_CLOCK_AIM = 20
export PORT_CLOCK_STEP = 25
export PORT_CLOCK_DELAY_CELL = BUFx4f_ASAP7_75t_L
export PORT_CLOCK_ROUNDS = 4
export PORT_CLOCK_UNTIMED_INPUTS = test_mode scan_en rst_n lite_rst_n
# Timing repair after the tree aims 40 ps above zero, as in the grade, for the setup
# that routing takes from the tree's estimate
export SETUP_SLACK_MARGIN = 40
