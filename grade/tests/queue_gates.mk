# Clock gate check on the grade's queue gates

include tools/queue_gate_sim.mk

QUEUE_GATE_DIR ?= build/tests/queue_gates
QUEUE_GATE_DESIGN ?= grade/design.json
QUEUE_GATE_CHECK := grade/tests/queue_gate_check.sv
QUEUE_GATE_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(QUEUE_GATE_DESIGN)"))["clocks"][0]["period_ns"])')
# The backpressure runs are the only ones that fill the commit queue's tail, so they join
# the clock gate check's own runs. A comma stands for a further plusarg.
QUEUE_GATE_RUNS := $(CLOCK_GATE_PASS_RUNS) backpressure,seed=1 backpressure,seed=2
# Queues: name, file of the grade's RTL, instance
QUEUE_GATE_UNITS := stream_in:stream_in.v:u_stream_in stream_out:stream_out.v:u_stream_out commit:commit_port.v:u_commit
QUEUE_GATE_KINDS := $(foreach unit,$(QUEUE_GATE_UNITS),$(addprefix $(firstword $(subst :, ,$(unit)))_,head tail))
QUEUE_GATE_INSTANCES := $(foreach unit,$(QUEUE_GATE_UNITS),$(lastword $(subst :, ,$(unit))))
QUEUE_GATE_MUTANT_TARGETS := $(addprefix queue-gate-mutant-,$(QUEUE_GATE_KINDS))
# Queue of a gate kind
queue_gate_unit = $(filter $(patsubst %_tail,%,$(patsubst %_head,%,$(1))):%,$(QUEUE_GATE_UNITS))

# Write the file list of the bench and the queue check on the RTL in folder $(1) to $(2).
# The clock gate check's list is taken with its checker swapped for this one.
define queue_gate_files
grep -q gen_gate_slice $(1)/commit_port.v 2> /dev/null \
  || { echo "queue gates: no grade RTL with sliced queue gates in $(1); run make grade-rtl and make grade-test-queue-gates"; exit 1; }; \
$(call clock_gate_files,$(1),$(2)); \
sed -i 's|^eco/tests/clock_gate_check\.sv$$|$(QUEUE_GATE_CHECK)|' $(2); \
grep -qx '$(QUEUE_GATE_CHECK)' $(2) || { echo "queue gates: the clock gate check's file list has no checker to swap"; exit 1; }
endef

# Run the bench's run $$run with the check on the file list in folder $(1), into
# $(1)/$$run.log, and leave its exit status and time in status and elapsed
define queue_gate_run
test -n "$(QUEUE_GATE_PERIOD)" || { echo "queue gates: no clock period in $(QUEUE_GATE_DESIGN)"; exit 1; }; \
log=$(1)/$$run.log; \
plusargs=$$(echo "+test=$$run" | sed 's/,/ +/g'); \
start=$$(date +%s%N); \
timeout $(CLOCK_GATE_TIMEOUT) $(call queue_gate_sim,$(1)/files.f,$$plusargs +period_ns=$(QUEUE_GATE_PERIOD),$$log); \
status=$$?; \
elapsed=$$(( ($$(date +%s%N) - start) / 1000000 ))
endef

.PHONY: test-queue-gates test-queue-gates-mutants $(QUEUE_GATE_MUTANT_TARGETS)

# Every run must end in BENCH PASS with the check's summary and no miss, and every gate
# kind must load in at least one run
test-queue-gates:
	@mkdir -p $(QUEUE_GATE_DIR)/grade
	@$(call queue_gate_files,$(ECO_RTL_DIR),$(QUEUE_GATE_DIR)/grade/files.f); \
	failed=0; \
	for run in $(QUEUE_GATE_RUNS); do \
	  $(call queue_gate_run,$(QUEUE_GATE_DIR)/grade); \
	  summary=$$(grep -m 1 '^clock gate check: 48 queue gates, [0-9]* cycles of clk checked' $$log); \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|clock gate check: MISS\|clock gate check: FAIL' $$log \
	     && [ -n "$$summary" ]; then \
	    echo "queue gates, $$run: pass in $$elapsed ms, $${summary#clock gate check: 48 queue gates, }"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "queue gates, $$run: FAIL (exit $$status) in $$elapsed ms, see $$log"; \
	    tail -n 5 $$log; \
	  fi; \
	done; \
	for unit in $(QUEUE_GATE_INSTANCES); do \
	  for gate in u_head_gate u_tail_gate; do \
	    loads=$$(cat $(foreach run,$(QUEUE_GATE_RUNS),$(QUEUE_GATE_DIR)/grade/$(run).log) 2> /dev/null \
	      | sed -n "s/^clock gate check: $$unit $$gate: 8 gates, \([0-9]*\) loads.*/\1/p" | awk '{ total += $$1 } END { print total + 0 }'); \
	    if [ $$loads -gt 0 ]; then \
	      echo "queue gates: $$unit.$$gate $$loads slice loads in $(words $(QUEUE_GATE_RUNS)) runs"; \
	    else \
	      failed=$$((failed + 1)); \
	      echo "queue gates: FAIL, $$unit.$$gate never loaded in $(words $(QUEUE_GATE_RUNS)) runs, so a closed gate goes unseen"; \
	    fi; \
	  done; \
	done; \
	test $$failed -eq 0

# Hold one gate kind's enable at 1 in a copy of the grade's RTL, which changes the one line
# of the unit's slice loop. Every run must then stop on a miss that names a gate of that
# kind, so a failure for any other reason does not count.
$(QUEUE_GATE_MUTANT_TARGETS): queue-gate-mutant-%:
	@set -- $(subst :, ,$(call queue_gate_unit,$*)); \
	file=$$2; unit=$$3; gate=u_$(lastword $(subst _, ,$*))_gate; dir=$(QUEUE_GATE_DIR)/mutants/$*; \
	test -n "$$unit" || { echo "mutant $*: FAIL, no queue for gate kind $*"; exit 1; }; \
	test -d $(ECO_RTL_DIR) || { echo "mutant $*: FAIL, no RTL in $(ECO_RTL_DIR)"; exit 1; }; \
	rm -rf $$dir && mkdir -p $$dir/rtl && cp $(ECO_RTL_DIR)/*.v $$dir/rtl/ || exit 1; \
	sed -i "/clock_gate $$gate (/,/);/ s/\(\.enable *\)(.*)/\1(1'b1)/" $$dir/rtl/$$file || exit 1; \
	changed=$$(diff -r $(ECO_RTL_DIR) $$dir/rtl | grep -c '^>'); \
	if [ $$changed -ne 1 ]; then \
	  echo "mutant $*: FAIL, holding the enable of '$$gate' at 1 changed $$changed lines of the RTL instead of 1"; \
	  exit 1; \
	fi; \
	echo "mutant $*: enable of $$unit.gen_gate_slice[0..7].$$gate held at 1 in $$file"; \
	$(call queue_gate_files,$$dir/rtl,$$dir/files.f); \
	survived=0; \
	for run in $(QUEUE_GATE_RUNS); do \
	  $(call queue_gate_run,$$dir); \
	  miss=$$(grep -m 1 'clock gate check: MISS' $$log | sed 's/.*\(clock gate check: MISS\)/\1/'); \
	  if [ $$status -ne 0 ] && echo "$$miss" | grep -q "\.$$unit\.gen_gate_slice\[[0-7]\]\.$$gate: "; then \
	    echo "mutant $*, $$run: caught in $$elapsed ms: $$(echo "$$miss" | sed 's/ (head valid.*//')"; \
	  else \
	    survived=$$((survived + 1)); \
	    echo "mutant $*, $$run: NOT caught (exit $$status) in $$elapsed ms, see $$log"; \
	    tail -n 5 $$log; \
	  fi; \
	done; \
	test $$survived -eq 0

test-queue-gates-mutants: test-queue-gates $(QUEUE_GATE_MUTANT_TARGETS)
	@echo "queue gate mutants: $(words $(QUEUE_GATE_KINDS)) of $(words $(QUEUE_GATE_KINDS)) caught in every run, and the grade's RTL passes"
