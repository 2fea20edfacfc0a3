# Hand-off views of the final layout

VIEWS_DIR ?= build/views/handoff
VIEWS_WORK ?= $(VIEWS_DIR)-work
VIEWS_THREADS ?= 4
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
IR_DIR ?= $(SIGNOFF_DIR)/ir

# Name the final layout by its real path, for which make has no rule, so that
# the views are made from the layout as it stands and never start the flow.
# Before the first flow run the path is the flow's own, and make builds the
# layout first.
VIEWS_LAYOUT := $(or $(realpath $(FINAL_RESULTS)),$(FINAL_RESULTS))
VIEWS_ODB := $(VIEWS_LAYOUT)/6_final.odb
VIEWS_DEF := $(VIEWS_LAYOUT)/6_final.def
VIEWS_CHAINS := $(RESULTS)/scan_chains.txt
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEWS_SCRIPTS := scripts/views
# The sign-off modes' constraints, and the core clock period in ps, of the design
VIEWS_SDC_DIR ?= constraints
VIEWS_PERIOD := $(shell python3 -c 'import json, sys; print("%g" % (json.load(open(sys.argv[1]))["clocks"][0]["period_ns"] * 1000))' $(SIM_DESIGN))
VIEWS_ENV := FLOW_CONFIG=flow/config.mk PLATFORM_DIR=$(VIEWS_PLATFORM) DESIGN=$(DESIGN) \
  VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_PERIOD=$(VIEWS_PERIOD)
VIEWS_ROUTER = $(ROUTER_EXE) -threads $(VIEWS_THREADS) -no_init -exit

VIEWS_LEF := $(VIEWS_DIR)/$(DESIGN).lef
VIEWS_SPEF := $(VIEWS_DIR)/$(DESIGN).spef
VIEWS_NETLISTS := $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_physical.v
VIEWS_LIBS := $(foreach corner,ss tt ff,$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEWS_SDCS := $(foreach mode,func shift,$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEWS_SCAN := $(VIEWS_DIR)/scan_chains.csv $(VIEWS_DIR)/scan_order.csv
VIEWS_FILES := $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_LEF) $(VIEWS_LIBS) $(VIEWS_NETLISTS) $(VIEWS_SPEF) $(VIEWS_SDCS) \
  $(VIEWS_DIR)/bump_map.csv $(VIEWS_DIR)/strap_plan.csv $(VIEWS_SCAN) $(VIEWS_DIR)/ir_drop.txt
VIEWS_LOAD_CHECK = $(VIEWS_ENV) PYTHON_EXE=$(VIEWS_PYTHON) VIEWS_THREADS=$(VIEWS_THREADS) \
  $(VIEWS_SCRIPTS)/load_check.sh

# Run a router session into its log: print its progress, and fail on its exit
# status or on any error in the log
define views_session
$(2) > $(1) 2>&1 || { tail -n 20 $(1); echo "views: FAIL, see $(1)"; exit 1; }; \
grep -E '^views: ' $(1); \
if grep -E '^\[ERROR' $(1); then echo "views: FAIL, errors in $(1)"; exit 1; fi
endef

.PHONY: views test-views

# The router sessions each load the whole layout, so they run one at a time
.NOTPARALLEL: views

views: $(VIEWS_FILES) $(VIEWS_DIR)/README.rst
	@echo "views: written into $(VIEWS_DIR), now loading each one"
	@$(VIEWS_LOAD_CHECK) $(VIEWS_DIR) $(VIEWS_WORK) $(VIEWS_DEF)

# Abstract, netlists, parasitics and the layout facts, in one session
$(VIEWS_SPEF) $(VIEWS_NETLISTS) $(VIEWS_WORK)/abstract_raw.lef $(VIEWS_WORK)/layout_facts.tsv &: $(VIEWS_ODB) \
    $(VIEWS_SCRIPTS)/write_layout_views.tcl $(VIEWS_SCRIPTS)/libraries.tcl flow/geometry.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	@echo "views: layout session on $(VIEWS_ODB)"
	@$(call views_session,$(VIEWS_WORK)/layout.log,ODB=$(VIEWS_ODB) $(VIEWS_ENV) \
	  $(VIEWS_ROUTER) $(VIEWS_SCRIPTS)/write_layout_views.tcl)

$(VIEWS_LEF): $(VIEWS_WORK)/abstract_raw.lef $(VIEWS_WORK)/layout_facts.tsv $(VIEWS_SCRIPTS)/abstract.py \
    $(VIEWS_SCRIPTS)/layout_facts.py
	python3 $(VIEWS_SCRIPTS)/abstract.py $(VIEWS_WORK)/abstract_raw.lef $(VIEWS_WORK)/layout_facts.tsv $@

# One session a corner, each with that corner's libraries alone
$(VIEWS_LIBS): $(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_SDC_DIR)/func.sdc \
    $(VIEWS_SCRIPTS)/write_timing_view.tcl $(VIEWS_SCRIPTS)/libraries.tcl scripts/flow_settings.tcl flow/config.mk
	@echo "views: timing session at $*"
	@$(call views_session,$(VIEWS_WORK)/timing_$*.log,ODB=$(VIEWS_ODB) SPEF=$(VIEWS_SPEF) \
	  MODE_SDC=$(VIEWS_SDC_DIR)/func.sdc CORNER=$$(echo $* | tr a-z A-Z) $(VIEWS_ENV) \
	  $(VIEWS_ROUTER) $(VIEWS_SCRIPTS)/write_timing_view.tcl)

# One session a mode, whose constraints are written back as numbers
$(VIEWS_SDCS): $(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_SDC_DIR)/%.sdc $(VIEWS_ODB) $(VIEWS_SPEF) \
    $(VIEWS_SCRIPTS)/write_mode_sdc.tcl $(VIEWS_SCRIPTS)/sdc_view.py $(VIEWS_SCRIPTS)/libraries.tcl flow/config.mk
	@echo "views: constraints session, mode $*"
	@$(call views_session,$(VIEWS_WORK)/sdc_$*.log,ODB=$(VIEWS_ODB) SPEF=$(VIEWS_SPEF) MODE=$* \
	  MODE_SDC=$(VIEWS_SDC_DIR)/$*.sdc $(VIEWS_ENV) $(VIEWS_ROUTER) $(VIEWS_SCRIPTS)/write_mode_sdc.tcl)
	python3 $(VIEWS_SCRIPTS)/sdc_view.py finish $@

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_LAYOUT)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/bump_map.csv: $(VIEWS_WORK)/layout_facts.tsv flow/config.mk $(VIEWS_SCRIPTS)/tables.py
	python3 $(VIEWS_SCRIPTS)/tables.py bumps $< flow/config.mk $@

$(VIEWS_DIR)/strap_plan.csv: $(VIEWS_WORK)/layout_facts.tsv flow/pdn.tcl $(VIEWS_SCRIPTS)/tables.py
	python3 $(VIEWS_SCRIPTS)/tables.py straps $< flow/pdn.tcl $@

$(VIEWS_SCAN) &: $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_CHAINS) flow/config.mk $(VIEWS_SCRIPTS)/tables.py scripts/scan_shift.py
	python3 $(VIEWS_SCRIPTS)/tables.py scan $< $(VIEWS_CHAINS) flow/config.mk $(VIEWS_SCAN)

# The sign-off command's drop results, scaled to 1.25 times the workload's power
$(VIEWS_DIR)/ir_drop.txt: $(IR_DIR)/VDD.voltage.csv $(IR_DIR)/VSS.voltage.csv scripts/ir_report.py
	@mkdir -p $(VIEWS_DIR)
	{ echo "# Generated by scripts/ir_report.py from the sign-off command's drop results in $(IR_DIR)"; \
	  python3 scripts/ir_report.py $(IR_DIR); } > $@.part
	@mv $@.part $@
	@grep -E 'worst|PASS|FAIL' $@

$(VIEWS_DIR)/README.rst: $(VIEWS_FILES) $(VIEWS_SCRIPTS)/readme.py
	python3 $(VIEWS_SCRIPTS)/readme.py $(VIEWS_DIR) $(VIEWS_WORK)/layout_facts.tsv $(DESIGN)

# Show the load check failing on a truncated timing view, an abstract pin on a
# layer that the technology lacks, and constraints that keep a Tcl variable
VIEWS_TEST := $(VIEWS_WORK)/test
test-views: $(VIEWS_LEF) $(VIEWS_LIBS) $(VIEWS_SDCS)
	@rm -rf $(VIEWS_TEST) && mkdir -p $(VIEWS_TEST)/liberty $(VIEWS_TEST)/pin $(VIEWS_TEST)/sdc
	@cp $(VIEWS_LEF) $(VIEWS_LIBS) $(VIEWS_TEST)/liberty/
	@head -c $$(( $$(stat -c %s $(VIEWS_DIR)/$(DESIGN)_ff.lib) / 2 )) $(VIEWS_DIR)/$(DESIGN)_ff.lib \
	  > $(VIEWS_TEST)/liberty/$(DESIGN)_ff.lib
	@cp $(VIEWS_LEF) $(VIEWS_LIBS) $(VIEWS_TEST)/pin/
	@sed -i '/^  PIN commit_valid$$/,/^  END commit_valid$$/s/LAYER M[0-9] ;/LAYER M10 ;/' $(VIEWS_TEST)/pin/$(DESIGN).lef
	@cp $(VIEWS_SDCS) $(VIEWS_TEST)/sdc/
	@sed -i 's/^set_load -pin_load \([0-9.]*\) \[get_ports {irq}\]/set_load -pin_load $$irq_load [get_ports {irq}]/' \
	  $(VIEWS_TEST)/sdc/$(DESIGN)_func.sdc
	@status=0; \
	for case in liberty:abstract:$(DESIGN)_ff.lib pin:abstract:commit_valid sdc:sdc:$(DESIGN)_func.sdc; do \
	  IFS=: read -r folder step culprit <<< "$$case"; \
	  echo "test-views: $$folder case"; \
	  $(VIEWS_LOAD_CHECK) $(VIEWS_TEST)/$$folder $(VIEWS_TEST)/$$folder $(VIEWS_DEF) $$step \
	    > $(VIEWS_TEST)/$$folder.log 2>&1; result=$$?; \
	  grep -E '^(FAIL|\[ERROR|load check: FAIL)' $(VIEWS_TEST)/$$folder.log | head -n 4; \
	  if [ $$result -eq 1 ] && grep -q "$$culprit" $(VIEWS_TEST)/$$folder/check_$$step.log \
	     && grep -q '^load check: FAIL' $(VIEWS_TEST)/$$folder.log; then \
	    echo "test-views: the load check failed on the broken $$folder view as it must"; \
	  else \
	    echo "test-views: the load check did not fail on the broken $$folder view (exit $$result)"; status=1; \
	  fi; \
	done; \
	exit $$status
