# Wolin-FAU

SHELL := /bin/bash
.DEFAULT_GOAL := help

DESIGN := wolin_fau
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The plain targets build and check the wolin_fau level: the flow on rtl/ to the GDS of
# its post-route ECO, signed off under signoff/wolin_fau.toml with the sign-off
# constraints in constraints/ (base.mk). The grade (grade.mk), release 1.2.2 (bin1060.mk)
# and the derivative (dense.mk) have targets of their own.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_DIR := build/signoff/$(DESIGN)

# Release 1.2's RTL change is a patch that make applies to a copy of the RTL
# (eco/rtl.mk), from which the grade's and the derivative's RTL start
ECO_DIR := build/eco
ECO_DESIGN := eco/design.json
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include tb/bench.mk
SIM_DESIGN := design.json
include tools/simulator.mk

# Flow
FLOW_DIR ?= $(CURDIR)/build/flow
RESULTS := $(FLOW_DIR)/results/asap7/$(DESIGN)/base
# The routed clock slew stage runs as flow variant slew on the routed database of the
# base variant, and the post-route ECO and the finish as flow variant eco on the slew
# stage's result
SLEW_RESULTS = $(FLOW_DIR)/results/asap7/$(DESIGN)/slew
SLEW_LOGS = $(FLOW_DIR)/logs/asap7/$(DESIGN)/slew
ECO_RESULTS := $(FLOW_DIR)/results/asap7/$(DESIGN)/eco
# The final layout: the post-route ECO's, or the closing stages' where a level has them
FINAL_RESULTS := $(ECO_RESULTS)
# Results of a stage: the final layout is the level's final variant's
stage_results = $(if $(filter 6_final,$(1)),$(FINAL_RESULTS),$(RESULTS))
SYNTH_NETLIST := build/synth/$(DESIGN).v
FLOW_SDC := constraints/flow.sdc
TREE_HOOKS := flow/cts_prepare.tcl flow/cts_finish.tcl flow/clock_match.tcl flow/scan_reorder.tcl flow/port_buffers.tcl
ROUTE_HOOKS := flow/global_route_repair.tcl flow/port_buffers.tcl
FINISH_HOOKS := flow/final_prepare.tcl
ECO_SCRIPTS := flow/route_eco.tcl flow/clock_match.tcl flow/port_buffers.tcl $(ROUTED_REPAIR_TCL)
# The flow's configuration, last the file that the flow reads, which may include the others
FLOW_CONFIG_FILES := flow/config.mk
# The flow configuration that the project's own scripts read their settings from
SETTINGS_CONFIG := flow/config.mk
FLOW_EXTRA_INPUTS :=
FLOW_INPUTS := $(SYNTH_NETLIST) $(FLOW_SDC) $(FLOW_CONFIG_FILES) \
  $(filter-out $(TREE_HOOKS) $(ROUTE_HOOKS) $(FINISH_HOOKS),$(wildcard flow/*.tcl)) $(FLOW_EXTRA_INPUTS)
FLOW_THREADS ?= 8
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(lastword $(FLOW_CONFIG_FILES)) WORK_HOME=$(FLOW_DIR) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) SDC_FILE=$(CURDIR)/$(FLOW_SDC) \
  NUM_CORES=$(FLOW_THREADS) $(FLOW_TOOLS) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# The stage whose DEF and netlist the checks read
PLACE_STAGE ?= 3_place
PLACED_DEF = $(call stage_results,$(PLACE_STAGE))/$(PLACE_STAGE).def
PLACED_NETLIST = $(call stage_results,$(PLACE_STAGE))/$(PLACE_STAGE).v

# Own scan shift simulation and cell report, which use the placed views above
include tests/scan.mk

.PHONY: help floorplan global-place place placed-views check-floorplan test-check-floorplan early ci signoff-function clean-flow
.PHONY: cts global-route route eco finish clock-report test-clock-report layout-image congestion-image signoff-route

help:
	@echo "Targets: synth floorplan global-place place check-floorplan test-check-floorplan early equivalence bench ci"
	@echo "         cts global-route route slew eco finish final clock-report test-clock-report layout-image congestion-image"
	@echo "         signoff-route signoff signoff-verdict test-signoff-verdict"
	@echo "         closure views test-views drop-maps test-drop-maps unit-placement"
	@echo "         power-breakdown test-power-breakdown"

# Start the flow afresh from the synthesized netlist whenever a flow input changes.
# The flow is called with its synthesis outputs marked old, so that it never
# runs synthesis itself.
$(RESULTS)/2_floorplan.odb: $(FLOW_INPUTS)
	rm -rf $(FLOW_DIR)/{results,logs,reports,objects}/asap7/$(DESIGN)/base
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) floorplan

# Keep the chains as stitched after global placement: the tree stage reorders them in
# scan_chains.txt itself, and reads them from there again when it is run once more
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb
	$(FLOW) 3_3_place_gp
	cp $(RESULTS)/scan_chains.txt $(RESULTS)/scan_chains_stitched.txt

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(FLOW) place

# Later stages start again from the stage before whenever their hooks change
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(TREE_HOOKS)
	cp $(RESULTS)/scan_chains_stitched.txt $(RESULTS)/scan_chains.txt
	$(FLOW) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(ROUTE_HOOKS)
	$(FLOW) do-5_1_grt

$(RESULTS)/5_2_route.odb: $(RESULTS)/5_1_grt.odb
	$(FLOW) do-5_2_route

# Clock slew on the routed database, as flow variant slew: the tree's pins over the
# clock-path slew limit of CLOCK_SLEW_SDC, and the clock pins of registers and macros over
# the flow configuration's ECO_CLOCK_PIN_SLEW where it is set, get buffers on their wires
# (flow/eco/clock.tcl), each limit less the ECO's slew margin at the slow corner, ahead
# of the post-route ECO, which then repairs what the new buffers change. The wolin_fau
# level's flow constraints set no clock-path limit, so its limit stands in a file of the
# flow's own; the grade and the derivative take theirs from their flow constraints.
CLOCK_SLEW_SDC := flow/clock_slew.sdc
.PHONY: slew

$(SLEW_RESULTS)/7_2_clock.odb: $(RESULTS)/5_2_route.odb flow/eco/clock.tcl flow/eco/clock_slew.tcl $(CLOCK_SLEW_SDC)
	rm -rf $(FLOW_DIR)/{results,logs,reports,objects}/asap7/$(DESIGN)/slew
	mkdir -p $(SLEW_RESULTS)
	cp $(RESULTS)/5_2_route.odb $(SLEW_RESULTS)/7_0_start.odb
	cp $(RESULTS)/5_1_grt.sdc $(SLEW_RESULTS)/7_0_start.sdc
	{ echo "# Generated by the Makefile from $(CLOCK_SLEW_SDC): its clock-path slew limit"; \
	  grep -E '^set_max_transition .*-clock_path' $(CLOCK_SLEW_SDC); } > $(SLEW_RESULTS)/clock_slew.sdc
	test $$(grep -c '^set_max_transition' $(SLEW_RESULTS)/clock_slew.sdc) -eq 1
	$(FLOW) FLOW_VARIANT=slew ECO_STAGE_IN=7_0_start ECO_SDC=$(SLEW_RESULTS)/clock_slew.sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/eco/clock.tcl RUN_LOG_NAME_STEM=7_2_clock run > /dev/null \
	  || { tail -n 20 $(SLEW_LOGS)/7_2_clock.log; exit 1; }
	@grep -E '^(ECO|Error)' $(SLEW_LOGS)/7_2_clock.log

slew: $(SLEW_RESULTS)/7_2_clock.odb

# Post-route ECO on the routed database, before fill: repair of slew, capacitance,
# setup and hold on extracted parasitics, with the touched nets routed again
# The ECO starts from the routed clock slew stage's database and its constraints
ECO_START_ODB := $(SLEW_RESULTS)/7_2_clock.odb
ECO_START_SDC := $(SLEW_RESULTS)/7_2_clock.sdc
$(ECO_RESULTS)/5_2_route.odb: $(ECO_START_ODB) $(ECO_SCRIPTS)
	rm -rf $(FLOW_DIR)/{results,logs,reports,objects}/asap7/$(DESIGN)/eco
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START_ODB) $(ECO_RESULTS)/5_2_routed.odb
	cp $(ECO_START_SDC) $(ECO_RESULTS)/5_1_grt.sdc
	$(FLOW) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_2_eco run \
	  > /dev/null
	@grep -E '^(ECO|Error)' $(FLOW_DIR)/logs/asap7/$(DESIGN)/eco/5_2_eco.log
	test -s $@

# Fill cells, metal fill, the final report and the GDS, on the ECO's result
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/5_2_route.odb $(FINISH_HOOKS)
	$(FLOW) FLOW_VARIANT=eco do-5_3_fillcell do-5_route do-5_route.sdc do-finish

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(FLOW) FLOW_VARIANT=eco do-gds

# Write the DEF and netlist of a stage from its database
$(RESULTS)/%.def: $(RESULTS)/%.odb
	$(FLOW) $*.odb.def
	mv $(RESULTS)/$*.odb.def $@

$(RESULTS)/%.v: $(RESULTS)/%.odb
	$(FLOW) $*.odb.v
	mv $(RESULTS)/$*.odb.v $@

floorplan: $(RESULTS)/2_floorplan.def

global-place: $(RESULTS)/3_3_place_gp.def $(RESULTS)/3_3_place_gp.v

place: $(RESULTS)/3_place.def $(RESULTS)/3_place.v

placed-views: $(PLACED_DEF) $(PLACED_NETLIST)

cts: $(RESULTS)/4_cts.def

global-route: $(RESULTS)/5_1_grt.def

route: $(RESULTS)/5_2_route.def

eco: $(ECO_RESULTS)/5_2_route.odb

finish: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds

# The final layout of the level, with its GDS
.PHONY: final
final: $(FINAL_RESULTS)/6_final.def $(FINAL_RESULTS)/6_final.gds

# Sign-off constraints of each mode
MODE_SDC_DIR := constraints

# Clock tree report of a stage after the tree, in each sign-off mode
CLOCK_STAGE ?= 6_final
CLOCK_DEF = $(call stage_results,$(CLOCK_STAGE))/$(CLOCK_STAGE).def
CLOCK_DIR := build/clocks
CLOCK_MODES := func shift
CLOCK_REPORT = FLOW_CONFIG=$(SETTINGS_CONFIG) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  openroad -no_init -exit scripts/clock_report.tcl

clock-report: $(CLOCK_DEF)
	@mkdir -p $(CLOCK_DIR)
	@status=0; \
	for mode in $(CLOCK_MODES); do \
	  echo "Clock report, mode $$mode: $(CLOCK_DIR)/$(CLOCK_STAGE)_$$mode.log"; \
	  DEF=$(CLOCK_DEF) MODE=$$mode MODE_SDC=$(MODE_SDC_DIR)/$$mode.sdc $(CLOCK_REPORT) \
	    > $(CLOCK_DIR)/$(CLOCK_STAGE)_$$mode.log 2>&1 || status=1; \
	  grep -E '^(clk|lite_clk|scan_clk|clock |crossing|window|FAIL|Note|Clock report)' $(CLOCK_DIR)/$(CLOCK_STAGE)_$$mode.log; \
	done; \
	exit $$status

# Show the clock report failing on a clock slew limit that no tree can meet, and on hold
# uncertainty between clk and lite_clk that leaves no arrival window
test-clock-report: $(CLOCK_DEF)
	mkdir -p build/tests
	cp constraints/func.sdc build/tests/clock_limits.sdc
	echo 'set_max_transition 5 -clock_path [all_clocks]' >> build/tests/clock_limits.sdc
	echo 'set_clock_uncertainty -hold 600 -from [get_clocks clk] -to [get_clocks lite_clk]' >> build/tests/clock_limits.sdc
	echo 'set_clock_uncertainty -hold 600 -from [get_clocks lite_clk] -to [get_clocks clk]' >> build/tests/clock_limits.sdc
	DEF=$(CLOCK_DEF) MODE=bad_limits MODE_SDC=build/tests/clock_limits.sdc $(CLOCK_REPORT) \
	  > build/tests/clock_limits.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|window|Clock report)' build/tests/clock_limits.log | tail -n 8; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL .*over the slew limit' build/tests/clock_limits.log \
	     && grep -q '^FAIL   no arrival window' build/tests/clock_limits.log; then \
	    echo "test-clock-report: the report failed on the bad limits as it must"; \
	  else \
	    echo "test-clock-report: the report did not fail on the bad limits (exit $$status)"; exit 1; \
	  fi

# Pictures of the final layout and of the global route's congestion
IMAGE_DIR := build/images
LAYOUT_IMAGE = QT_QPA_PLATFORM=offscreen FLOW_CONFIG=$(SETTINGS_CONFIG) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  openroad -no_init -exit scripts/layout_image.tcl

layout-image: $(FINAL_RESULTS)/6_final.def
	mkdir -p $(IMAGE_DIR)
	DEF=$(FINAL_RESULTS)/6_final.def IMAGE=$(IMAGE_DIR)/$(DESIGN).png $(LAYOUT_IMAGE)

congestion-image: $(RESULTS)/5_1_grt.def
	mkdir -p $(IMAGE_DIR)
	DEF=$(RESULTS)/5_1_grt.def IMAGE=$(IMAGE_DIR)/congestion.png HEAT_MAP=1 $(LAYOUT_IMAGE)

# Timing, electrical and clock checks of the sign-off command on the routed layout
SIGNOFF_ROUTE_DIR := build/signoff-route
signoff-route: $(FINAL_RESULTS)/6_final.def $(FINAL_RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out $(SIGNOFF_ROUTE_DIR) -j $(FLOW_THREADS)

# SRAM timing views with their power removed, since the specification's macro power is
# added by the sign-off configuration instead
MACRO_VIEWS := build/views/fakeram7_64x256.lib build/views/fakeram_256x64.lib

build/views/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_power_views.py
	python3 scripts/macro_power_views.py $< $@

.PHONY: macro-views
macro-views: $(MACRO_VIEWS)

# Own floorplan and scan check on the placed design
check-floorplan: $(PLACED_DEF)
	DEF=$(PLACED_DEF) FLOW_CONFIG=$(SETTINGS_CONFIG) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# Show the floorplan check failing on a macro moved into the keep-out
test-check-floorplan: $(PLACED_DEF)
	mkdir -p build/tests
	python3 tests/floorplan/move_macro.py $(PLACED_DEF) build/tests/macro_in_keepout.def
	DEF=build/tests/macro_in_keepout.def FLOW_CONFIG=$(SETTINGS_CONFIG) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -exit scripts/check_floorplan.tcl > build/tests/macro_in_keepout.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' build/tests/macro_in_keepout.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL   keep-out' build/tests/macro_in_keepout.log; then \
	    echo "test-check-floorplan: the check failed on the bad input as it must"; \
	  else \
	    echo "test-check-floorplan: the check did not fail on the keep-out (exit $$status)"; exit 1; \
	  fi

# Sign-off command: constraints and taps on the placed design. Give
# EARLY_OPTIONS="--out DIR" where another early run may be using the default folder.
EARLY_OPTIONS ?=
SIGNOFF_THREADS ?= $(FLOW_THREADS)
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $(PLACED_DEF) $(EARLY_OPTIONS)

SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
signoff-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only $(SIGNOFF_FUNCTION)

# Continuous integration: the function checks of the sign-off command on release
# 1.2.2's design beside synthesis and the flow through placement, then the equivalence
# proof, the early sign-off runs, the floorplan and scan check on the placed design and
# the verdict step's test, in parallel. The checks that need the routed layout run in
# make signoff.
CI_PLACE_STAGE := 3_place
CI_FUNCTION_STEP := bin1060-signoff-function
CI_FLOW_STEPS := macro-views grade-synth grade-place dense-macro-views dense-place
CI_PLACED_STEPS := grade-equivalence grade-early bin1060-early grade-check-floorplan grade-test-check-floorplan dense-early \
  test-signoff-verdict
CI_THREADS ?= 4
ci:
	@CI_PLACE_STAGE=$(CI_PLACE_STAGE) CI_FUNCTION_STEP=$(CI_FUNCTION_STEP) CI_FLOW_STEPS="$(CI_FLOW_STEPS)" \
	  CI_PLACED_STEPS="$(CI_PLACED_STEPS)" \
	  SIGNOFF_THREADS=$(CI_THREADS) scripts/ci_steps.sh

# Closure by class on the final layout: the worst paths, the hold buffers by endpoint
# class, the scan hops and the SRAM clocks, one session for each mode and corner
CLOSURE_DEF ?= $(FINAL_RESULTS)/6_final.def
CLOSURE_DIR := build/closure
CLOSURE_SESSIONS := func_slow func_fast shift_slow shift_fast
CLOSURE_REPORT = FLOW_CONFIG=$(SETTINGS_CONFIG) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  openroad -no_init -exit -threads 2 scripts/closure_report.tcl
.PHONY: closure test-closure
closure: $(CLOSURE_DEF)
	@mkdir -p $(CLOSURE_DIR)
	@status=0; \
	for session in $(CLOSURE_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  DEF=$(CLOSURE_DEF) MODE=$$mode MODE_SDC=$(MODE_SDC_DIR)/$$mode.sdc CORNER=$$corner OUT_DIR=$(CLOSURE_DIR) \
	    $(CLOSURE_REPORT) > $(CLOSURE_DIR)/$$session.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for session in $(CLOSURE_SESSIONS); do grep -E '^(closure_report|Closure report)' $(CLOSURE_DIR)/$$session.log; done; \
	[ $$status -eq 0 ] && python3 scripts/closure_classes.py $(addprefix $(CLOSURE_DIR)/,$(CLOSURE_SESSIONS)) \
	  --out $(CLOSURE_DIR)/summary.rpt && echo "Closure report: $(CLOSURE_DIR)/summary.rpt"

# Show the closure report failing on the final layout with its hold buffers renamed
test-closure: $(CLOSURE_DEF)
	mkdir -p build/tests
	sed 's/\bhold\([0-9]\)/delay\1/g' $(CLOSURE_DEF) > build/tests/no_hold_buffers.def
	DEF=build/tests/no_hold_buffers.def MODE=func MODE_SDC=$(MODE_SDC_DIR)/func.sdc CORNER=fast \
	  OUT_DIR=build/tests $(CLOSURE_REPORT) > build/tests/no_hold_buffers.log 2>&1; \
	  status=$$?; grep -E '^closure_report' build/tests/no_hold_buffers.log | tail -n 3; \
	  if [ $$status -eq 2 ] && grep -q '^closure_report: FAIL no hold buffers' build/tests/no_hold_buffers.log; then \
	    echo "test-closure: the report failed on the layout without hold buffers as it must"; \
	  else \
	    echo "test-closure: the report did not fail (exit $$status)"; exit 1; \
	  fi

# Own drop report at 1.25 times the workload's power, from the sign-off command's last run
IR_DIR ?= $(SIGNOFF_DIR)/ir
.PHONY: ir-report test-ir-report
ir-report:
	python3 scripts/ir_report.py $(IR_DIR)

# Show the drop report failing on a limit that the grid cannot meet
test-ir-report:
	@mkdir -p build/tests; python3 scripts/ir_report.py $(IR_DIR) --limit-mv 1 > build/tests/ir_limit.log 2>&1; status=$$?; \
	  tail -n 1 build/tests/ir_limit.log; \
	  if [ $$status -eq 1 ]; then echo "test-ir-report: the report failed on the bad limit as it must"; \
	  else echo "test-ir-report: the report did not fail (exit $$status)"; exit 1; fi

# Whole sign-off of every level, one after another: for each, its flow from synthesis to
# the GDS (each stage redone when its inputs changed), the sign-off command under the
# level's configuration and then the project's own checks of its final layout. A level
# that fails does not stop the next. The target passes only if every level's verdict is
# SIGNOFF PASS and every project check passes. Give SIGNOFF_OPTIONS=--record to write the figures
# to runs/signoff.csv, and SIGNOFF_LEVELS to sign off some levels only.
#   base     the wolin_fau level, the flow on rtl/ (base.mk, wolin_fau.toml)
#   grade    release 1.3.2, the grade's flow at 870 ps (grade.mk, wolin_fau_1150.toml)
#   bin1060  release 1.2.2, the grade's layout at 943 ps (bin1060.mk, wolin_fau_eco.toml)
#   dense    the dense-memory derivative (dense.mk, wolin_fau_dense.toml)
SIGNOFF_LEVELS := base grade bin1060 dense
SIGNOFF_OPTIONS ?=
# The level that the target signoff signs off, set by each level's X-target variables
SIGNOFF_LEVEL ?=
SIGNOFF_CHECKS := check-floorplan cell-report test-cell-report scan-shift test-scan-shift clock-report \
  test-clock-report ir-report test-ir-report closure test-closure sim test-clock-gates test-clock-gates-mutants \
  test-control-regs test-control-regs-mutant
SIGNOFF_CHECK_JOBS ?= 4
# The target that builds the layout to be signed off
SIGNOFF_BUILD := final
.PHONY: signoff
ifeq ($(SIGNOFF_LEVEL),)
signoff:
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "=== level $$level"; \
	  $(MAKE) --no-print-directory $$level-signoff || { status=1; echo "=== level $$level FAILED"; }; \
	done; \
	echo "=== verdicts"; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(MAKE) --no-print-directory -s $$level-signoff-verdict || status=1; \
	done; \
	exit $$status
else
signoff: macro-views
	@rm -f $(SIGNOFF_DIR)/report.json
	$(MAKE) --no-print-directory $(SIGNOFF_BUILD)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) --no-print-directory -s signoff-verdict || status=1; \
	echo "=== project checks: $(SIGNOFF_CHECKS)"; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_CHECK_JOBS) --output-sync=target PLACE_STAGE=6_final \
	  $(SIGNOFF_CHECKS) || { status=1; echo "=== project checks FAILED"; }; \
	exit $$status
endif

# The verdict of a level's last sign-off run. Only SIGNOFF PASS passes: OPEN (misses on
# the pending list), PARTIAL, FAIL, no report or one that cannot be read fail.
.PHONY: signoff-verdict test-signoff-verdict
signoff-verdict:
	@test -f $(SIGNOFF_DIR)/report.json || { echo "$(SIGNOFF_LEVEL): FAIL, no sign-off report in $(SIGNOFF_DIR)"; exit 1; }
	@python3 -c 'import json, sys; verdict = json.load(open(sys.argv[1]))["verdict"]; \
	  print("$(SIGNOFF_LEVEL): SIGNOFF %s%s" % (verdict, "" if verdict == "PASS" else ", not signed off")); \
	  sys.exit(verdict != "PASS")' $(SIGNOFF_DIR)/report.json

# Show the verdict step failing on a report whose verdict is OPEN
test-signoff-verdict:
	@mkdir -p build/tests/verdict
	@echo '{"verdict": "OPEN"}' > build/tests/verdict/report.json
	@$(MAKE) --no-print-directory -s signoff-verdict SIGNOFF_LEVEL=test SIGNOFF_DIR=build/tests/verdict; status=$$?; \
	  if [ $$status -ne 0 ]; then echo "test-signoff-verdict: the verdict step failed on SIGNOFF OPEN as it must"; \
	  else echo "test-signoff-verdict: the verdict step passed SIGNOFF OPEN"; exit 1; fi

clean-flow:
	rm -rf $(FLOW_DIR)

# Hand-off views of the final layout and their load check, and the hand-off pictures
include views.mk
include images.mk
include power.mk
include eco/rtl.mk
include eco/tests/clock_gates.mk

# The clock gate check runs on the ECO's RTL
test-clock-gates $(CLOCK_GATE_MUTANT_TARGETS): $(ECO_RTL_FILES)
include eco/tests/control_regs.mk
include eco/tests/control_regs_formal.mk
include tests/closure.mk
include tests/correlation.mk
include tests/start_queue.mk
include tests/lane_prefix.mk
include base.mk
include grade.mk
include dense.mk
include bin1060.mk
