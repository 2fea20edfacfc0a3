# Release 1.3: the 1.15 GHz grade of the block (clk at 870 ps at SS)
#
# The grade is a new implementation from synthesis of release 1.2's function. Its RTL is
# release 1.2's (the ECO's patch applied to a copy of rtl/) with the grade's timing changes
# as a further patch, grade/rtl.patch. It has its own constraints (grade/constraints), flow
# configuration (grade/config.mk, which starts from flow/config.mk), build folder
# (build/grade) and sign-off configuration (signoff/wolin_fau_1150.toml).
#
# Each target grade-X runs the target X of this Makefile with the grade's files in place
# of release 1.2's, such as make grade-synth, grade-place, grade-finish, grade-early,
# grade-clock-report, grade-closure or grade-signoff.

GRADE := $(DESIGN)_1150
GRADE_DIR := build/grade
GRADE_DESIGN := grade/design.json
GRADE_RTL_DIR := $(GRADE_DIR)/rtl
GRADE_RTL_PATCH := grade/rtl.patch
GRADE_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')
GRADE_FLOW_DIR := $(CURDIR)/$(GRADE_DIR)/flow
# The grade's layout after the post-route ECO is its final one
GRADE_FINAL_RESULTS := $(GRADE_FLOW_DIR)/results/asap7/$(DESIGN)/eco
# The grade's hooks of the tree stage restart the flow there, its other scripts at the floorplan
GRADE_TREE_HOOKS := grade/flow/cts_finish.tcl
GRADE_FLOW_SCRIPTS := $(filter-out $(GRADE_TREE_HOOKS),$(wildcard grade/flow/*.tcl))
GRADE_CHECKS := check-floorplan cell-report test-cell-report scan-shift test-scan-shift clock-report \
  test-clock-report ir-report test-ir-report closure test-closure test-closure-constant sim test-clock-gates test-clock-gates-mutants \
  test-control-regs test-control-regs-mutant check-control-regs-proof test-control-regs-proof-mutant \
  check-control-regs-lockstep test-control-regs-lockstep-mutant

# The grade's files in place of release 1.2's. Every folder that a check writes moves
# under build/grade, so that both releases can be checked side by side.
GRADE_VARIABLES = \
  SYNTH_DIR=$(GRADE_DIR)/synth SYNTH_SDC=grade/constraints/func.sdc SYNTH_FILES="$(GRADE_RTL_FILES)" \
  SYNTH_NETLIST=$(GRADE_DIR)/synth/$(DESIGN).v \
  FLOW_DIR=$(GRADE_FLOW_DIR) FLOW_CONFIG_FILES="flow/config.mk grade/config.mk" \
  FLOW_SDC=grade/constraints/flow.sdc FLOW_EXTRA_INPUTS="$(GRADE_FLOW_SCRIPTS)" \
  TREE_HOOKS="$(TREE_HOOKS) $(GRADE_TREE_HOOKS)" \
  FINAL_RESULTS=$(GRADE_FINAL_RESULTS) SIGNOFF_BUILD=finish \
  SIGNOFF_CONFIG=signoff/$(GRADE).toml SIGNOFF_DIR=build/signoff/$(GRADE) \
  MODE_SDC_DIR=grade/constraints SIM_DESIGN=$(GRADE_DESIGN) SIM_DIR=$(GRADE_DIR)/sim \
  ECO_RTL_DIR=$(GRADE_RTL_DIR) CLOCK_DIR=$(GRADE_DIR)/clocks CLOSURE_DIR=$(GRADE_DIR)/closure \
  SCAN_DIR=$(GRADE_DIR)/scan IMAGE_DIR=$(GRADE_DIR)/images SIGNOFF_ROUTE_DIR=$(GRADE_DIR)/signoff-route \
  SIGNOFF_CHECKS="$(GRADE_CHECKS)"

.PHONY: grade-rtl

# Release 1.2's RTL with the grade's timing changes
$(GRADE_RTL_FILES) &: $(ECO_RTL_FILES) $(GRADE_RTL_PATCH)
	rm -rf $(GRADE_RTL_DIR)
	mkdir -p $(GRADE_DIR)
	cp -r $(ECO_RTL_DIR) $(GRADE_RTL_DIR)
	test ! -s $(GRADE_RTL_PATCH) || patch -s -p2 -d $(GRADE_RTL_DIR) < $(GRADE_RTL_PATCH)
	touch $(GRADE_RTL_FILES)

grade-rtl: $(GRADE_RTL_FILES)

grade-%: $(GRADE_RTL_FILES)
	$(MAKE) --no-print-directory $(GRADE_VARIABLES) $*
