# The wolin_fau level: release 1.1's flow on rtl/ (clk at 943 ps at SS)
#
# The level is the plain flow of this Makefile from synthesis of rtl/ to the GDS of its
# post-route ECO (flow variant eco, make finish), signed off under signoff/wolin_fau.toml
# with the sign-off constraints in constraints/ and the design description design.json.
# Its checks are the Makefile's SIGNOFF_CHECKS, those of release 1.2's whole sign-off,
# among them release 1.2's ECO on this layout (eco.mk) and its frozen table.
#
# Each target base-X runs the target X of this Makefile with the level's files, such as
# make base-signoff, base-clock-report or base-closure. Its checks write under build/base.

BASE_DIR := build/base

BASE_VARIABLES = SIGNOFF_LEVEL=base \
  FINAL_RESULTS=$(ECO_RESULTS) SIGNOFF_BUILD=finish \
  SIGNOFF_CONFIG=signoff/$(DESIGN).toml SIGNOFF_DIR=build/signoff/$(DESIGN) \
  MODE_SDC_DIR=constraints VIEWS_SDC_DIR=constraints SIM_DESIGN=design.json SIM_DIR=$(BASE_DIR)/sim \
  CLOCK_DIR=$(BASE_DIR)/clocks CLOSURE_DIR=$(BASE_DIR)/closure SCAN_DIR=$(BASE_DIR)/scan \
  IMAGE_DIR=$(BASE_DIR)/images SIGNOFF_ROUTE_DIR=$(BASE_DIR)/signoff-route \
  VIEWS_DIR=$(BASE_DIR)/views/handoff

base-%:
	$(MAKE) --no-print-directory $(BASE_VARIABLES) $*
