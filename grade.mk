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
# The grade's layout after its closing stages is its final one
GRADE_FINAL_RESULTS := $(GRADE_FLOW_DIR)/results/asap7/$(DESIGN)/close
# The grade's hooks of the tree stage restart the flow there, its other scripts at the floorplan
GRADE_TREE_HOOKS := grade/flow/cts_finish.tcl grade/flow/port_clock_balance.tcl grade/flow/scan_ends.tcl
GRADE_FLOW_SCRIPTS := $(filter-out $(GRADE_TREE_HOOKS),$(wildcard grade/flow/*.tcl))
GRADE_CHECKS := check-floorplan cell-report test-cell-report scan-shift test-scan-shift clock-report \
  test-clock-report ir-report test-ir-report closure test-closure test-closure-constant sim test-clock-gates test-clock-gates-mutants \
  test-control-regs test-control-regs-mutant check-control-regs-proof test-control-regs-proof-mutant \
  check-control-regs-lockstep test-control-regs-lockstep-mutant test-modular-adder test-modular-adder-mutant \
  test-queue-gates test-queue-gates-mutants \
  test-start-queue test-start-queue-mutants test-lane-prefix test-lane-prefix-mutants

# The post-route ECO's repair aims at the closing stages' setup target. Aimed at zero, it
# left the ends from the stream ports to the queues' gate enables, whose paths are all SLVT
# by then, for the threshold-voltage swaps, which cannot move them.
GRADE_ROUTED_SETUP_MARGIN := 20

# The grade's files in place of release 1.2's. Every folder that a check writes moves
# under build/grade, so that both releases can be checked side by side.
GRADE_VARIABLES = SIGNOFF_LEVEL=grade \
  SYNTH_DIR=$(GRADE_DIR)/synth SYNTH_SDC=grade/constraints/func.sdc SYNTH_FILES="$(GRADE_RTL_FILES)" \
  SYNTH_NETLIST=$(GRADE_DIR)/synth/$(DESIGN).v \
  FLOW_DIR=$(GRADE_FLOW_DIR) FLOW_CONFIG_FILES="flow/config.mk grade/config.mk" \
  FLOW_SDC=grade/constraints/flow.sdc FLOW_EXTRA_INPUTS="$(GRADE_FLOW_SCRIPTS)" \
  TREE_HOOKS="$(TREE_HOOKS) $(GRADE_TREE_HOOKS)" \
  FINAL_RESULTS=$(GRADE_FINAL_RESULTS) SIGNOFF_BUILD=close-final \
  SIGNOFF_CONFIG=signoff/$(GRADE).toml SIGNOFF_DIR=build/signoff/$(GRADE) \
  MODE_SDC_DIR=grade/constraints SIM_DESIGN=$(GRADE_DESIGN) EQUIVALENCE_DESIGN=$(GRADE_DESIGN) SIM_DIR=$(GRADE_DIR)/sim \
  ECO_RTL_DIR=$(GRADE_RTL_DIR) CLOCK_DIR=$(GRADE_DIR)/clocks CLOSURE_DIR=$(GRADE_DIR)/closure \
  SCAN_DIR=$(GRADE_DIR)/scan IMAGE_DIR=$(GRADE_DIR)/images SIGNOFF_ROUTE_DIR=$(GRADE_DIR)/signoff-route \
  VIEWS_DIR=$(GRADE_DIR)/views/handoff VIEWS_SDC_DIR=grade/constraints \
  SIGNOFF_CHECKS="$(GRADE_CHECKS)" ROUTED_REPAIR_TCL=$(GRADE_ROUTED_REPAIR_TCL) \
  ROUTED_SETUP_MARGIN=$(GRADE_ROUTED_SETUP_MARGIN) CLOCK_SLEW_SDC=grade/constraints/flow.sdc

.PHONY: grade-rtl

# Release 1.2's RTL with the grade's timing changes
$(GRADE_RTL_FILES) &: $(ECO_RTL_FILES) $(GRADE_RTL_PATCH)
	rm -rf $(GRADE_RTL_DIR)
	mkdir -p $(GRADE_DIR)
	cp -r $(ECO_RTL_DIR) $(GRADE_RTL_DIR)
	test ! -s $(GRADE_RTL_PATCH) || patch -s -p2 -d $(GRADE_RTL_DIR) < $(GRADE_RTL_PATCH)
	touch $(GRADE_RTL_FILES)

grade-rtl: $(GRADE_RTL_FILES)

include grade/tests/modular_adder.mk
include grade/tests/queue_gates.mk

grade-%: $(GRADE_RTL_FILES)
	$(MAKE) --no-print-directory $(GRADE_VARIABLES) $*

# Closing stages on the routed database of the post-route ECO, as flow variant close:
# hold repair under the shift mode's own constraints, threshold-voltage swaps for setup in
# the functional mode, checked in scan shift, then the flow's fill, final report and GDS.
# The router's extraction reads a few ps more setup slack than sign-off's, so the swaps aim
# above the grade's 10 ps.
CLOSE_RESULTS = $(FLOW_DIR)/results/asap7/$(DESIGN)/close
CLOSE_LOGS = $(FLOW_DIR)/logs/asap7/$(DESIGN)/close
GRADE_SETUP_TARGET := 20
GRADE_SETUP_PASSES := 20
CLOSE_STAGE = $(FLOW) FLOW_VARIANT=close RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) $(3) run > /dev/null \
  || { tail -n 20 $(CLOSE_LOGS)/$(2).log; exit 1; }; \
  grep -E '^(ECO|Error)' $(CLOSE_LOGS)/$(2).log
SWAP_SETTINGS = SETUP_SWAP_TARGET=$(GRADE_SETUP_TARGET) SETUP_SWAP_PASSES=$(GRADE_SETUP_PASSES)

.PHONY: close-shift-hold close-setup close-final

$(CLOSE_RESULTS)/7_0_shift_hold.odb: $(ECO_RESULTS)/5_2_route.odb grade/flow/shift_hold.tcl $(GRADE_SHIFT_HOLD_TCL)
	rm -rf $(FLOW_DIR)/{results,logs,reports,objects}/asap7/$(DESIGN)/close
	mkdir -p $(CLOSE_RESULTS)
	@$(call CLOSE_STAGE,grade/flow/shift_hold.tcl,7_0_shift_hold,SHIFT_HOLD_INPUT=$(ECO_RESULTS)/5_2_route.odb \
	  SHIFT_HOLD_OUTPUT=$@ SHIFT_HOLD_SDC=$(CURDIR)/$(MODE_SDC_DIR)/shift.sdc \
	  SHIFT_HOLD_REPAIR_TCL=$(CURDIR)/$(GRADE_SHIFT_HOLD_TCL))

close-shift-hold: $(CLOSE_RESULTS)/7_0_shift_hold.odb

$(CLOSE_RESULTS)/7_1_setup.odb: $(CLOSE_RESULTS)/7_0_shift_hold.odb flow/eco/setup_swap.tcl
	@$(call CLOSE_STAGE,flow/eco/setup_swap.tcl,7_1_setup,$(SWAP_SETTINGS) SETUP_SWAP_INPUT=$< SETUP_SWAP_OUTPUT=$@ \
	  SETUP_SWAP_SDC=$(CURDIR)/$(MODE_SDC_DIR)/func.sdc)
	@$(call CLOSE_STAGE,flow/eco/setup_swap.tcl,7_1_setup_shift,$(SWAP_SETTINGS) SETUP_SWAP_INPUT=$@ SETUP_SWAP_CHECK=1 \
	  SETUP_SWAP_SDC=$(CURDIR)/$(MODE_SDC_DIR)/shift.sdc SETUP_SWAP_LIST=$(CLOSE_RESULTS)/7_1_setup.swaps)

close-setup: $(CLOSE_RESULTS)/7_1_setup.odb

$(CLOSE_RESULTS)/5_2_route.odb: $(CLOSE_RESULTS)/7_1_setup.odb
	cp $(CLOSE_RESULTS)/7_1_setup.odb $@
	cp $(ECO_RESULTS)/5_1_grt.sdc $(CLOSE_RESULTS)/5_1_grt.sdc

$(CLOSE_RESULTS)/6_final.def: $(CLOSE_RESULTS)/5_2_route.odb $(FINISH_HOOKS)
	$(FLOW) FLOW_VARIANT=close do-5_3_fillcell do-5_route do-5_route.sdc do-finish

$(CLOSE_RESULTS)/6_final.gds: $(CLOSE_RESULTS)/6_final.def
	$(FLOW) FLOW_VARIANT=close do-gds

close-final: $(CLOSE_RESULTS)/6_final.def $(CLOSE_RESULTS)/6_final.gds

# Setup ends below ENDPOINT_SLACK ps at SS in the functional mode, by unit and by 25 ps bin,
# with the worst path of each register group: its depth, wire and skew. The stage's DEF is
# timed on the placement's estimates before routing and on extracted wires after it.
ENDPOINT_STAGE ?= 3_place
ENDPOINT_SLACK ?= 100
ENDPOINT_DIR = $(dir $(SCAN_DIR))endpoints
ENDPOINT_DEF = $(call stage_results,$(ENDPOINT_STAGE))/$(ENDPOINT_STAGE).def
.PHONY: endpoint-table

endpoint-table: $(ENDPOINT_DEF)
	@mkdir -p $(ENDPOINT_DIR)
	DEF=$(ENDPOINT_DEF) MODE_SDC=$(MODE_SDC_DIR)/func.sdc SLACK_MAX=$(ENDPOINT_SLACK) FLOW_CONFIG=$(SETTINGS_CONFIG) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 OUT=$(ENDPOINT_DIR)/$(ENDPOINT_STAGE).tsv \
	  openroad -no_init -exit scripts/endpoint_slack.tcl > $(ENDPOINT_DIR)/$(ENDPOINT_STAGE).log 2>&1 \
	  || { tail -n 5 $(ENDPOINT_DIR)/$(ENDPOINT_STAGE).log; exit 1; }
	python3 scripts/endpoint_table.py $(ENDPOINT_DIR)/$(ENDPOINT_STAGE).tsv > $(ENDPOINT_DIR)/$(ENDPOINT_STAGE).rst
	@echo "Endpoint table: $(ENDPOINT_DIR)/$(ENDPOINT_STAGE).rst"
