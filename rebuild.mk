# Release 1.2.1: the 1.06 GHz grade laid out from synthesis (clk at 943 ps at SS)
#
# Release 1.2.1 is release 1.2's function in the RTL of the 1.15 GHz grade (release 1.2's
# RTL with grade/rtl.patch), laid out at release 1.2's clocks with release 1.2's sign-off
# constraints (eco/constraints), its own design description (rebuild/design.json), flow
# configuration (rebuild/config.mk, which starts from flow/config.mk) and placement
# constraints (rebuild/constraints/flow.sdc), the grade's tree stage, routed clock slew
# stage and closing stages, build folder build/rebuild and sign-off configuration
# signoff/wolin_fau_eco.toml.
#
# Each target rebuild-X runs the target X of this Makefile with these files, such as make
# rebuild-synth, rebuild-place, rebuild-close-final, rebuild-early or rebuild-signoff.

REBUILD_DIR := build/rebuild
REBUILD_DESIGN := rebuild/design.json
REBUILD_FLOW_DIR := $(CURDIR)/$(REBUILD_DIR)/flow
REBUILD_SLEW_RESULTS := $(REBUILD_FLOW_DIR)/results/asap7/$(DESIGN)/slew
REBUILD_FINAL_RESULTS := $(REBUILD_FLOW_DIR)/results/asap7/$(DESIGN)/close

# Release 1.2.1's files in place of release 1.1's. Every folder that a check writes moves
# under build/rebuild, and the checks of the grade's RTL run at release 1.2.1's clock.
REBUILD_VARIABLES = \
  SYNTH_DIR=$(REBUILD_DIR)/synth SYNTH_SDC=eco/constraints/func.sdc SYNTH_FILES="$(GRADE_RTL_FILES)" \
  SYNTH_NETLIST=$(REBUILD_DIR)/synth/$(DESIGN).v SYNTH_UNITS_DIR=$(REBUILD_DIR)/synth-units \
  FLOW_DIR=$(REBUILD_FLOW_DIR) FLOW_CONFIG_FILES="flow/config.mk rebuild/config.mk" \
  FLOW_SDC=rebuild/constraints/flow.sdc FLOW_EXTRA_INPUTS="$(GRADE_FLOW_SCRIPTS)" \
  TREE_HOOKS="$(TREE_HOOKS) $(GRADE_TREE_HOOKS)" \
  FINAL_RESULTS=$(REBUILD_FINAL_RESULTS) SIGNOFF_BUILD=close-final \
  MODE_SDC_DIR=eco/constraints SIM_DESIGN=$(REBUILD_DESIGN) SIM_DIR=$(REBUILD_DIR)/sim \
  ECO_RTL_DIR=$(GRADE_RTL_DIR) QUEUE_GATE_DESIGN=$(REBUILD_DESIGN) \
  CLOCK_DIR=$(REBUILD_DIR)/clocks CLOSURE_DIR=$(REBUILD_DIR)/closure \
  SCAN_DIR=$(REBUILD_DIR)/scan IMAGE_DIR=$(REBUILD_DIR)/images SIGNOFF_ROUTE_DIR=$(REBUILD_DIR)/signoff-route \
  VIEWS_DIR=$(REBUILD_DIR)/views/handoff VIEWS_SDC_DIR=eco/constraints \
  SIGNOFF_CHECKS="$(GRADE_CHECKS)" ROUTED_REPAIR_TCL=$(GRADE_ROUTED_REPAIR_TCL) \
  ECO_START_ODB=$(REBUILD_SLEW_RESULTS)/7_2_clock.odb ECO_START_SDC=$(REBUILD_SLEW_RESULTS)/7_2_clock.sdc

# The sign-off command's function checks read release 1.2.1's design description
signoff-function: $(GRADE_RTL_FILES)

rebuild-%: $(GRADE_RTL_FILES)
	$(MAKE) --no-print-directory $(REBUILD_VARIABLES) $*
