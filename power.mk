# Power breakdown

# Standard-cell power by class and unit, from the sign-off command's power results.
# Give POWER_SIGNOFF_DIR and POWER_DEF for another run, and POWER_DIR for the output.
POWER_SIGNOFF_DIR ?= $(SIGNOFF_DIR)
POWER_DEF ?= $(FINAL_RESULTS)/6_final.def
POWER_DIR ?= build/power
POWER_TITLE ?= Standard-cell power breakdown
POWER_SOURCE ?= the sign-off results in $(POWER_SIGNOFF_DIR)
POWER_THREADS ?= 4
POWER_CORNERS := TT SS FF
POWER_TABLES := $(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/power_$(corner).tsv)
POWER_SESSION = openroad -no_init -no_splash -exit -threads $(POWER_THREADS) scripts/power_breakdown.tcl
POWER_BREAKDOWN = python3 scripts/power_breakdown.py
.PHONY: power-breakdown test-power-breakdown

# One session for each corner, one after the other, since each loads the whole layout
$(POWER_DIR)/power_%.tsv: scripts/power_breakdown.tcl $(wildcard $(POWER_SIGNOFF_DIR)/power/instances.tsv)
	@mkdir -p $(POWER_DIR)
	@echo "Power session $*: $(POWER_DIR)/power_$*.log"
	@SIGNOFF_DIR=$(POWER_SIGNOFF_DIR) CORNER=$* OUT_DIR=$(POWER_DIR) $(POWER_SESSION) > $(POWER_DIR)/power_$*.log 2>&1; \
	  status=$$?; grep -E '^power_breakdown' $(POWER_DIR)/power_$*.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^power_breakdown: .* wrote ' $(POWER_DIR)/power_$*.log; then \
	    echo "power breakdown: FAIL the $* session ended with $$status"; rm -f $@; exit 1; \
	  fi

power-breakdown: $(POWER_TABLES)
	$(POWER_BREAKDOWN) $(POWER_SIGNOFF_DIR) $(POWER_DEF) --lef $(IMAGE_LEFS) --power-dir $(POWER_DIR) \
	  --out $(POWER_DIR)/power_breakdown.rst --title "$(POWER_TITLE)" --source "$(POWER_SOURCE)"

# Show the breakdown failing on a broken row of instances.tsv, a cell of no class, a report
# without its figures, a sign-off total 5% higher and a missing corner table
POWER_TEST_DIR ?= build/tests/power
POWER_TEST_CASES := bad_row no_class no_figures high_total no_tables
test-power-breakdown: $(POWER_TABLES)
	@rm -rf $(POWER_TEST_DIR)
	@signoff=$$(realpath $(POWER_SIGNOFF_DIR)); \
	for case in $(POWER_TEST_CASES); do \
	  mkdir -p $(POWER_TEST_DIR)/$$case/power $(POWER_TEST_DIR)/$$case/activity; \
	  for file in report.json power/instances.tsv activity/activity.tcl; do \
	    ln -s $$signoff/$$file $(POWER_TEST_DIR)/$$case/$$file; \
	  done; \
	done; \
	rm $(POWER_TEST_DIR)/{bad_row,no_class}/power/instances.tsv $(POWER_TEST_DIR)/{no_figures,high_total}/report.json; \
	awk -F'\t' -v OFS='\t' '!done && $$2 ~ /^SDFH/ { NF = 5; done = 1 } { print }' $$signoff/power/instances.tsv \
	  > $(POWER_TEST_DIR)/bad_row/power/instances.tsv; \
	awk -F'\t' -v OFS='\t' '!done && $$1 ~ /^_[0-9]+_$$/ { $$1 = "stray_cell"; done = 1 } { print }' \
	  $$signoff/power/instances.tsv > $(POWER_TEST_DIR)/no_class/power/instances.tsv; \
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]; json.dump(report, open(sys.argv[2], "w"))' \
	  $$signoff/report.json $(POWER_TEST_DIR)/no_figures/report.json; \
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] *= 1.05; json.dump(report, open(sys.argv[2], "w"))' \
	  $$signoff/report.json $(POWER_TEST_DIR)/high_total/report.json; \
	mkdir -p $(POWER_TEST_DIR)/no_tables/tables
	@status=0; \
	for case in "bad_row:unparsed line, 5 fields" "no_class:stray_cell .* fits no class" "no_figures:no figures section" \
	    "high_total:differ from the sign-off totals" "no_tables:cannot read .*power_TT.tsv"; do \
	  name=$${case%%:*}; reason=$${case#*:}; tables=$(POWER_DIR); \
	  [ $$name = no_tables ] && tables=$(POWER_TEST_DIR)/no_tables/tables; \
	  echo "test-power-breakdown: $$name"; \
	  $(POWER_BREAKDOWN) $(POWER_TEST_DIR)/$$name $(POWER_DEF) --lef $(IMAGE_LEFS) --power-dir $$tables \
	    --out $(POWER_TEST_DIR)/$$name.rst > $(POWER_TEST_DIR)/$$name.log 2>&1; result=$$?; \
	  grep 'FAIL' $(POWER_TEST_DIR)/$$name.log; \
	  if [ $$result -eq 1 ] && grep -q "^power breakdown: FAIL .*$$reason" $(POWER_TEST_DIR)/$$name.log; then \
	    echo "test-power-breakdown: $$name failed as it must"; \
	  else \
	    echo "test-power-breakdown: $$name did not fail as it must (exit $$result)"; status=1; \
	  fi; \
	done; \
	exit $$status
