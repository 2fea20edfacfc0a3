# Input queue start edge testbench

START_QUEUE_DIR := build/tests/start_queue
START_QUEUE_TIMEOUT ?= 300

# Write the file list of the bench with the input queue $(1) into $(2)
define start_queue_files
mkdir -p $(dir $(2)); \
{ ls tb/models/*_ASAP7_75t_L.v; echo $(ECO_RTL_DIR)/clock_gate.v; echo $(1); \
  echo tests/start_queue/stream_in_start_tb.sv; } > $(2)
endef

# Run the bench from the file list $(1) into the log $(2), and pass only on its own PASS
# line with no error counted
define start_queue_verdict
timeout $(START_QUEUE_TIMEOUT) $(call stream_in_start_sim,$(1),$(2)); status=$$?; \
tail -n 2 $(2); \
[ $$status -eq 0 ] && grep -q '^[0-9]* checks, 0 errors$$' $(2) && [ "$$(tail -n 1 $(2))" = "PASS" ]
endef

# Mutants of the input queue, each a sed script on stream_in.v
# hold: a beat taken after the start write leaves the head before the pass has started
# pulse: the start pulse reaches the passes while a beat from before it is still queued
# count: the W1 count is cleared by reset only, not by the fold's start
# tail: a beat that enters the second place of the queue loses its after-start tag
START_QUEUE_MUTANTS := hold pulse count tail
start_queue_sed_hold := /wire head_go = /s/ & ~head_after;/;/
start_queue_sed_pulse := s/assign cross_start = cross_due & ~start_wait;/assign cross_start = cross_due;/; \
  s/assign fold_start = fold_due & ~start_wait;/assign fold_start = fold_due;/
start_queue_sed_count := s/if (reset | fold_start) begin/if (reset) begin/
start_queue_sed_tail := s/tail_after <= start_window & (tail_load | tail_after);/tail_after <= 1'"'"'b0;/

# Run the bench on mutant $(1), which it must fail with its errors counted
define start_queue_mutant
echo "test-start-queue-mutants: mutant $(1)"; \
mkdir -p $(START_QUEUE_DIR)/$(1); \
sed '$(start_queue_sed_$(1))' $(ECO_RTL_DIR)/stream_in.v > $(START_QUEUE_DIR)/$(1)/stream_in.v; \
if cmp -s $(ECO_RTL_DIR)/stream_in.v $(START_QUEUE_DIR)/$(1)/stream_in.v; then \
  echo "test-start-queue-mutants: FAIL, mutant $(1) changed nothing"; exit 1; \
fi; \
$(call start_queue_files,$(START_QUEUE_DIR)/$(1)/stream_in.v,$(START_QUEUE_DIR)/$(1)/files.f); \
if $(call start_queue_verdict,$(START_QUEUE_DIR)/$(1)/files.f,$(START_QUEUE_DIR)/$(1).log); then \
  echo "test-start-queue-mutants: FAIL, the testbench passed on mutant $(1)"; exit 1; \
elif grep -q '^[0-9]* checks, [1-9][0-9]* errors$$' $(START_QUEUE_DIR)/$(1).log && \
     [ "$$(tail -n 1 $(START_QUEUE_DIR)/$(1).log)" = "FAIL" ]; then \
  grep -m 3 'ERROR' $(START_QUEUE_DIR)/$(1).log; \
else \
  echo "test-start-queue-mutants: FAIL, the run on mutant $(1) ended without counting its errors"; exit 1; \
fi
endef

.PHONY: test-start-queue test-start-queue-mutants

test-start-queue: $(ECO_RTL_FILES)
	@echo "test-start-queue: running the testbench on the RTL in $(ECO_RTL_DIR)"; \
	$(call start_queue_files,$(ECO_RTL_DIR)/stream_in.v,$(START_QUEUE_DIR)/files.f); \
	if $(call start_queue_verdict,$(START_QUEUE_DIR)/files.f,$(START_QUEUE_DIR)/eco.log); then \
	  echo "test-start-queue: the testbench passes on the RTL in $(ECO_RTL_DIR)"; \
	else \
	  echo "test-start-queue: FAIL, see $(START_QUEUE_DIR)/eco.log"; exit 1; \
	fi

test-start-queue-mutants: $(ECO_RTL_FILES)
	@$(foreach mutant,$(START_QUEUE_MUTANTS),$(call start_queue_mutant,$(mutant));) \
	echo "test-start-queue-mutants: the testbench failed on all $(words $(START_QUEUE_MUTANTS)) mutants as it must"
