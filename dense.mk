# Release 1.4: the dense-memory derivative of the block (clk at 943 ps at SS)
#
# The derivative holds Z1 and Z2 each in one fakeram7_256x256. Its RTL is release 1.2's
# (the ECO's patch applied to a copy of rtl/) with the memory change as a further patch,
# dense/rtl.patch. It has its own constraints (dense/constraints), flow configuration
# (dense/config.mk, which starts from flow/config.mk), build folder (build/dense) and
# sign-off configuration (signoff/wolin_fau_dense.toml). Its flow takes the grade's tree
# stage, routed clock slew stage and closing stages.
#
# Each target dense-X runs the target X of this Makefile with the derivative's files,
# such as make dense-synth, dense-place, dense-close-final, dense-early or dense-signoff.

DENSE := $(DESIGN)_dense
DENSE_DIR := build/dense
DENSE_DESIGN := dense/design.json
DENSE_RTL_DIR := $(DENSE_DIR)/rtl
DENSE_RTL_PATCH := dense/rtl.patch
DENSE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DENSE_DESIGN)"))["files"]))')
DENSE_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DENSE_DESIGN)"))["macros"]))')
DENSE_FLOW_DIR := $(CURDIR)/$(DENSE_DIR)/flow
DENSE_FINAL_RESULTS := $(DENSE_FLOW_DIR)/results/asap7/$(DESIGN)/close
DENSE_FLOW_SCRIPTS := $(wildcard dense/flow/*.tcl) $(GRADE_FLOW_SCRIPTS)
DENSE_CHECKS := check-floorplan test-check-floorplan cell-report test-cell-report scan-shift test-scan-shift \
  clock-report test-clock-report ir-report test-ir-report drop-maps test-drop-maps closure test-closure \
  test-closure-constant sim test-clock-gates test-clock-gates-mutants test-control-regs test-control-regs-mutant \
  check-dense-lockstep test-dense-lockstep-mutant test-unit-benches test-unit-benches-mutants \
  test-start-queue test-start-queue-mutants test-lane-prefix test-lane-prefix-mutants

# The derivative's files in place of release 1.2's. Every folder that a check writes
# moves under build/dense.
DENSE_VARIABLES = SIGNOFF_LEVEL=dense \
  SYNTH_DIR=$(DENSE_DIR)/synth SYNTH_SDC=dense/constraints/func.sdc SYNTH_FILES="$(DENSE_RTL_FILES)" \
  SYNTH_NETLIST=$(DENSE_DIR)/synth/$(DESIGN).v SYNTH_MACROS="$(DENSE_MACROS)" \
  SYNTH_UNITS_DIR=$(DENSE_DIR)/synth-units \
  FLOW_DIR=$(DENSE_FLOW_DIR) FLOW_CONFIG_FILES="flow/config.mk dense/config.mk" SETTINGS_CONFIG=dense/config.mk \
  FLOW_SDC=dense/constraints/flow.sdc FLOW_EXTRA_INPUTS="$(DENSE_FLOW_SCRIPTS)" \
  TREE_HOOKS="$(TREE_HOOKS) $(GRADE_TREE_HOOKS)" \
  FINAL_RESULTS=$(DENSE_FINAL_RESULTS) SIGNOFF_BUILD=close-final \
  SIGNOFF_CONFIG=signoff/$(DENSE).toml SIGNOFF_DIR=build/signoff/$(DENSE) \
  MACRO_VIEWS="$(foreach macro,$(DENSE_MACROS),build/views/$(macro).lib)" \
  MODE_SDC_DIR=dense/constraints SIM_DESIGN=$(DENSE_DESIGN) EQUIVALENCE_DESIGN=$(DENSE_DESIGN) SIM_DIR=$(DENSE_DIR)/sim \
  ECO_RTL_DIR=$(DENSE_RTL_DIR) CLOCK_DIR=$(DENSE_DIR)/clocks CLOSURE_DIR=$(DENSE_DIR)/closure \
  SCAN_DIR=$(DENSE_DIR)/scan IMAGE_DIR=$(DENSE_DIR)/images SIGNOFF_ROUTE_DIR=$(DENSE_DIR)/signoff-route \
  CONTROL_REGS_DIR=$(DENSE_DIR)/tests/control_regs SCAN_MACRO_MODELS=dense/models \
  SIGNOFF_CHECKS="$(DENSE_CHECKS)" ROUTED_REPAIR_TCL=$(GRADE_ROUTED_REPAIR_TCL) \
  CLOCK_SLEW_SDC=dense/constraints/flow.sdc

.PHONY: dense-rtl

# Release 1.2's RTL with the derivative's memory change
$(DENSE_RTL_FILES) &: $(ECO_RTL_FILES) $(DENSE_RTL_PATCH)
	rm -rf $(DENSE_RTL_DIR)
	mkdir -p $(DENSE_DIR)
	cp -r $(ECO_RTL_DIR) $(DENSE_RTL_DIR)
	patch -s -p2 -d $(DENSE_RTL_DIR) < $(DENSE_RTL_PATCH)
	touch $(DENSE_RTL_FILES)

dense-rtl: $(DENSE_RTL_FILES)

include dense/tests/clock_gates.mk
include tools/lockstep_sim.mk
include dense/tests/lockstep.mk
include dense/tests/unit_benches.mk

dense-%: $(DENSE_RTL_FILES)
	$(MAKE) --no-print-directory $(DENSE_VARIABLES) $*
