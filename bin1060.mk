# Release 1.2.2: the 1.15 GHz grade's layout signed off at 1.06 GHz (clk at 943 ps at SS)
#
# Release 1.2.2 is the layout of release 1.3.2, built by the grade's flow (make
# grade-close-final), signed off at release 1.2's clocks with release 1.2's sign-off
# constraints (eco/constraints), the design description bin1060/design.json (the grade's
# RTL at 943 ps) and the sign-off configuration signoff/wolin_fau_eco.toml.
#
# Each target bin1060-X runs the target X of this Makefile on the grade's build with these
# files, such as make bin1060-early, bin1060-clock-report or bin1060-signoff. Its checks
# write under build/bin1060.

BIN1060_DIR := build/bin1060
BIN1060_DESIGN := bin1060/design.json

# The grade's build, with release 1.2.2's sign-off constraints, configuration and checks
BIN1060_VARIABLES = $(GRADE_VARIABLES) SIGNOFF_LEVEL=bin1060 \
  SIGNOFF_CONFIG=signoff/$(DESIGN)_eco.toml SIGNOFF_DIR=build/signoff/$(DESIGN)_eco \
  MODE_SDC_DIR=eco/constraints VIEWS_SDC_DIR=eco/constraints \
  SIM_DESIGN=$(BIN1060_DESIGN) SIM_DIR=$(BIN1060_DIR)/sim QUEUE_GATE_DESIGN=$(BIN1060_DESIGN) \
  CLOCK_DIR=$(BIN1060_DIR)/clocks CLOSURE_DIR=$(BIN1060_DIR)/closure SCAN_DIR=$(BIN1060_DIR)/scan \
  IMAGE_DIR=$(BIN1060_DIR)/images SIGNOFF_ROUTE_DIR=$(BIN1060_DIR)/signoff-route \
  VIEWS_DIR=$(BIN1060_DIR)/views/handoff

bin1060-%: $(GRADE_RTL_FILES)
	$(MAKE) --no-print-directory $(BIN1060_VARIABLES) $*
