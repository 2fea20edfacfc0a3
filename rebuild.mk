# Release 1.2.1: release 1.2's function built from synthesis (clk at 943 ps at SS)
#
# Release 1.2.1 is release 1.2's RTL (the ECO's patch applied to a copy of rtl/) laid out
# anew from synthesis, with release 1.2's sign-off constraints (eco/constraints), the
# flow configuration eco/config.mk (which starts from flow/config.mk), the grade's tree
# stage, routed clock slew stage and closing stages, build folder build/rebuild and
# sign-off configuration signoff/wolin_fau_eco.toml.
#
# Each target rebuild-X runs the target X of this Makefile with these files, such as make
# rebuild-synth, rebuild-place, rebuild-close-final, rebuild-early or rebuild-signoff.

REBUILD_DIR := build/rebuild
REBUILD_FLOW_DIR := $(CURDIR)/$(REBUILD_DIR)/flow
REBUILD_SLEW_RESULTS := $(REBUILD_FLOW_DIR)/results/asap7/$(DESIGN)/slew
REBUILD_FINAL_RESULTS := $(REBUILD_FLOW_DIR)/results/asap7/$(DESIGN)/close
REBUILD_CHECKS := check-floorplan test-check-floorplan cell-report test-cell-report scan-shift test-scan-shift \
  clock-report test-clock-report ir-report test-ir-report closure test-closure test-closure-constant sim \
  test-clock-gates test-clock-gates-mutants test-control-regs test-control-regs-mutant \
  test-start-queue test-start-queue-mutants

# Release 1.2.1's files in place of the ECO's. Every folder that a check writes moves
# under build/rebuild.
REBUILD_VARIABLES = \
  SYNTH_DIR=$(REBUILD_DIR)/synth SYNTH_SDC=eco/constraints/func.sdc SYNTH_FILES="$(ECO_RTL_FILES)" \
  SYNTH_NETLIST=$(REBUILD_DIR)/synth/$(DESIGN).v SYNTH_UNITS_DIR=$(REBUILD_DIR)/synth-units \
  FLOW_DIR=$(REBUILD_FLOW_DIR) FLOW_CONFIG_FILES="flow/config.mk eco/config.mk" \
  FLOW_SDC=eco/constraints/flow.sdc FLOW_EXTRA_INPUTS="$(GRADE_FLOW_SCRIPTS)" \
  TREE_HOOKS="$(TREE_HOOKS) $(GRADE_TREE_HOOKS)" \
  FINAL_RESULTS=$(REBUILD_FINAL_RESULTS) SIGNOFF_BUILD=close-final \
  MODE_SDC_DIR=eco/constraints SIM_DIR=$(REBUILD_DIR)/sim \
  CLOCK_DIR=$(REBUILD_DIR)/clocks CLOSURE_DIR=$(REBUILD_DIR)/closure \
  SCAN_DIR=$(REBUILD_DIR)/scan IMAGE_DIR=$(REBUILD_DIR)/images SIGNOFF_ROUTE_DIR=$(REBUILD_DIR)/signoff-route \
  VIEWS_DIR=$(REBUILD_DIR)/views/handoff VIEWS_SDC_DIR=eco/constraints \
  SIGNOFF_CHECKS="$(REBUILD_CHECKS)" ROUTED_REPAIR_TCL=$(GRADE_ROUTED_REPAIR_TCL) \
  ECO_START_ODB=$(REBUILD_SLEW_RESULTS)/7_2_clock.odb ECO_START_SDC=$(REBUILD_SLEW_RESULTS)/7_2_clock.sdc

rebuild-%: $(ECO_RTL_FILES)
	$(MAKE) --no-print-directory $(REBUILD_VARIABLES) $*
