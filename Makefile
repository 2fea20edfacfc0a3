# Wolin-FAU

SHELL := /bin/bash
.DEFAULT_GOAL := help

DESIGN := wolin_fau
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk
include tb/bench.mk
include tools/simulator.mk

# Flow
FLOW_DIR := $(CURDIR)/build/flow
RESULTS := $(FLOW_DIR)/results/asap7/$(DESIGN)/base
SYNTH_NETLIST := build/synth/$(DESIGN).v
FLOW_SDC := constraints/flow.sdc
FLOW_INPUTS := $(SYNTH_NETLIST) $(FLOW_SDC) flow/config.mk $(wildcard flow/*.tcl)
FLOW_THREADS ?= 8
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_DIR) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) SDC_FILE=$(CURDIR)/$(FLOW_SDC) \
  NUM_CORES=$(FLOW_THREADS) $(FLOW_TOOLS) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# The stage whose DEF and netlist the checks read
PLACE_STAGE ?= 3_place
PLACED_DEF = $(RESULTS)/$(PLACE_STAGE).def
PLACED_NETLIST = $(RESULTS)/$(PLACE_STAGE).v

.PHONY: help floorplan global-place place placed-views check-floorplan test-check-floorplan early ci signoff-function clean-flow

help:
	@echo "Targets: synth floorplan global-place place check-floorplan test-check-floorplan early equivalence bench ci"

# Start the flow afresh from the synthesized netlist whenever a flow input changes.
# The flow is called with its synthesis outputs marked old, so that it never
# runs synthesis itself.
$(RESULTS)/2_floorplan.odb: $(FLOW_INPUTS)
	rm -rf $(FLOW_DIR)/{results,logs,reports,objects}/asap7/$(DESIGN)/base
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb
	$(FLOW) 3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(FLOW) place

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

# Own floorplan and scan check on the placed design
check-floorplan: $(PLACED_DEF)
	DEF=$(PLACED_DEF) FLOW_CONFIG=flow/config.mk PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# Show the floorplan check failing on a macro moved into the keep-out
test-check-floorplan: $(PLACED_DEF)
	mkdir -p build/tests
	python3 tests/floorplan/move_macro.py $(PLACED_DEF) build/tests/macro_in_keepout.def
	DEF=build/tests/macro_in_keepout.def FLOW_CONFIG=flow/config.mk PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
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
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) $(EARLY_OPTIONS)

SIGNOFF_FUNCTION ?= lock,design,bench
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION)

# Continuous integration: the flow through global placement and its checks
CI_STEPS := signoff-function synth global-place equivalence early check-floorplan test-check-floorplan
ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; start=$$SECONDS; \
	  if [ $$step = equivalence ]; then netlist="NETLIST=$(RESULTS)/3_3_place_gp.v"; else netlist=""; fi; \
	  if $(MAKE) --no-print-directory PLACE_STAGE=3_3_place_gp $$netlist $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed in $$((SECONDS - start)) s"; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; echo "=== $$step FAILED in $$((SECONDS - start)) s"; \
	  fi; \
	done; \
	[ -z "$$failures" ] || echo "Failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean-flow:
	rm -rf $(FLOW_DIR)
