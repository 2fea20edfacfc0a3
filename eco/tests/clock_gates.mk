# Clock gate check on the ECO RTL

include tools/clock_gate_sim.mk

ECO_RTL_DIR ?= build/eco/rtl
CLOCK_GATE_DIR := build/tests/clock_gates
CLOCK_GATE_MUTANTS ?= eco/tests/enable_mutants.txt
CLOCK_GATE_RUNS := workload registers
# The ECO RTL must also pass the check through both resets, each alone, and a reset at the
# done transfer
CLOCK_GATE_PASS_RUNS := $(CLOCK_GATE_RUNS) reset_lite reset_both reset_done
CLOCK_GATE_TIMEOUT ?= 120
CLOCK_GATE_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CLOCK_GATE_JSON := python3 -c 'import json, sys; design = json.load(open("design.json")); print(eval(sys.argv[1]))'
CLOCK_GATE_PERIOD := $(shell $(CLOCK_GATE_JSON) 'design["clocks"][0]["period_ns"]')
CLOCK_GATE_KINDS := $(shell grep -v '^\#' $(CLOCK_GATE_MUTANTS) | awk 'NF { print $$1 }')
CLOCK_GATE_MUTANT_TARGETS := $(addprefix clock-gate-mutant-,$(CLOCK_GATE_KINDS))

# Write the file list of the bench and the check on the RTL in folder $(1) to $(2)
define clock_gate_files
test -d $(1) || { echo "clock gates: no RTL in $(1); apply the ECO patch there or give ECO_RTL_DIR"; exit 1; }; \
{ ls tb/models/*_ASAP7_75t_L.v \
  && $(CLOCK_GATE_JSON) '"\n".join(name.replace("rtl/", sys.argv[2] + "/", 1) for name in design["files"])' "$(1)" \
  && $(CLOCK_GATE_JSON) '"\n".join(design["bench"]["files"])' \
  && echo eco/tests/clock_gate_check.sv; } > $(2) || exit 1
endef

# Run the bench's run $$run with the check on the file list in folder $(1), into
# $(1)/$$run.log, and leave its exit status and time in status and elapsed
define clock_gate_run
test -n "$(CLOCK_GATE_PERIOD)" || { echo "clock gates: no clock period in design.json"; exit 1; }; \
log=$(1)/$$run.log; \
start=$$(date +%s%N); \
timeout $(CLOCK_GATE_TIMEOUT) $(call clock_gate_sim,$(1)/files.f,+test=$$run +period_ns=$(CLOCK_GATE_PERIOD),$$log); \
status=$$?; \
elapsed=$$(( ($$(date +%s%N) - start) / 1000000 ))
endef

.PHONY: test-clock-gates test-clock-gates-mutants test-clock-gates-bad-edit $(CLOCK_GATE_MUTANT_TARGETS)

# Every run must end in BENCH PASS with the check's summary and no miss
test-clock-gates:
	@mkdir -p $(CLOCK_GATE_DIR)/eco
	@$(call clock_gate_files,$(ECO_RTL_DIR),$(CLOCK_GATE_DIR)/eco/files.f); \
	failed=0; \
	for run in $(CLOCK_GATE_PASS_RUNS); do \
	  $(call clock_gate_run,$(CLOCK_GATE_DIR)/eco); \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|clock gate check: MISS\|clock gate check: FAIL' $$log \
	     && grep -q '^clock gate check: [0-9]* cycles of clk checked' $$log; then \
	    echo "clock gates, ECO RTL, $$run: pass in $$elapsed ms"; \
	    grep '^clock gate check: \(adder\|u_control\)' $$log | sed 's/^clock gate check: /  /'; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "clock gates, ECO RTL, $$run: FAIL (exit $$status) in $$elapsed ms, see $$log"; \
	    tail -n 5 $$log; \
	  fi; \
	done; \
	test $$failed -eq 0

# Hold one gate kind's enable at 1 in a copy of the ECO RTL. Every run must then stop on a
# miss that names a gate of that kind, so a failure for any other reason does not count.
$(CLOCK_GATE_MUTANT_TARGETS): clock-gate-mutant-%:
	@set -- $$(awk -v kind=$* '$$1 == kind { print $$2, $$3 }' $(CLOCK_GATE_MUTANTS)); \
	file=$$1; instance=$$2; dir=$(CLOCK_GATE_DIR)/mutants/$*; \
	test -d $(ECO_RTL_DIR) || { echo "mutant $*: FAIL, no RTL in $(ECO_RTL_DIR)"; exit 1; }; \
	rm -rf $$dir && mkdir -p $$dir/rtl && cp $(ECO_RTL_DIR)/*.v $$dir/rtl/ || exit 1; \
	sed -i "/clock_gate $$instance (/,/);/ s/\(\.enable *\)(.*)/\1(1'b1)/" $$dir/rtl/$$file || exit 1; \
	changed=$$(diff $(ECO_RTL_DIR)/$$file $$dir/rtl/$$file | grep -c '^>'); \
	if [ $$changed -ne 1 ]; then \
	  echo "mutant $*: FAIL, holding the enable of '$$instance' at 1 changed $$changed lines of '$$file' instead of 1"; \
	  exit 1; \
	fi; \
	echo "mutant $*: enable of $$instance held at 1 in $$file"; \
	$(call clock_gate_files,$$dir/rtl,$$dir/files.f); \
	survived=0; \
	for run in $(CLOCK_GATE_RUNS); do \
	  $(call clock_gate_run,$$dir); \
	  miss=$$(grep -m 1 'clock gate check: MISS' $$log | sed 's/.*\(clock gate check: MISS\)/\1/'); \
	  if [ $$status -ne 0 ] && echo "$$miss" | grep -q "\.$$instance: "; then \
	    echo "mutant $*, $$run: caught in $$elapsed ms: $$miss"; \
	  else \
	    survived=$$((survived + 1)); \
	    echo "mutant $*, $$run: NOT caught (exit $$status) in $$elapsed ms, see $$log"; \
	    tail -n 5 $$log; \
	  fi; \
	done; \
	test $$survived -eq 0

test-clock-gates-mutants: test-clock-gates $(CLOCK_GATE_MUTANT_TARGETS)
	@test -n "$(CLOCK_GATE_KINDS)" || { echo "clock gate mutants: FAIL, no gate kinds in $(CLOCK_GATE_MUTANTS)"; exit 1; }
	@echo "clock gate mutants: $(words $(CLOCK_GATE_KINDS)) of $(words $(CLOCK_GATE_KINDS)) caught in every run, and the ECO RTL passes"

# Show a mutant failing on a gate instance that its file does not hold
test-clock-gates-bad-edit:
	@mkdir -p $(CLOCK_GATE_DIR)
	@echo "missing control_regs.v u_missing_gate" > $(CLOCK_GATE_DIR)/bad_mutants.txt
	@$(MAKE) --no-print-directory -f $(CLOCK_GATE_MAKEFILE) clock-gate-mutant-missing \
	  CLOCK_GATE_MUTANTS=$(CLOCK_GATE_DIR)/bad_mutants.txt > $(CLOCK_GATE_DIR)/bad_edit.log 2>&1; \
	  status=$$?; grep '^mutant' $(CLOCK_GATE_DIR)/bad_edit.log; \
	  if [ $$status -ne 0 ] && grep -q "^mutant missing: FAIL, .* changed 0 lines" $(CLOCK_GATE_DIR)/bad_edit.log; then \
	    echo "test-clock-gates-bad-edit: the mutant run failed on the edit that changed nothing, as it must"; \
	  else \
	    echo "test-clock-gates-bad-edit: the mutant run did not fail on the edit that changed nothing (exit $$status)"; exit 1; \
	  fi
