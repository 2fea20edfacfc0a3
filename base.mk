# The wolin_fau level: the flow on rtl/ (clk at 943 ps at SS)
#
# The level is the plain flow of this Makefile from synthesis of rtl/ through routing,
# the routed clock slew stage (flow variant slew) and the post-route ECO to the GDS
# (flow variant eco, make final), signed off under signoff/wolin_fau.toml with the
# sign-off constraints in constraints/ and the design description design.json. Its
# checks are the Makefile's SIGNOFF_CHECKS.
#
# Each target base-X runs the target X of this Makefile with the level's check folders
# under build/base, such as make base-signoff, base-clock-report or base-closure.

BASE_DIR := build/base

BASE_VARIABLES = SIGNOFF_LEVEL=base SIM_DIR=$(BASE_DIR)/sim \
  CLOCK_DIR=$(BASE_DIR)/clocks CLOSURE_DIR=$(BASE_DIR)/closure SCAN_DIR=$(BASE_DIR)/scan \
  IMAGE_DIR=$(BASE_DIR)/images SIGNOFF_ROUTE_DIR=$(BASE_DIR)/signoff-route \
  VIEWS_DIR=$(BASE_DIR)/views/handoff

base-%:
	$(MAKE) --no-print-directory $(BASE_VARIABLES) $*
