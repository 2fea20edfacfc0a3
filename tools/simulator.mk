# Testbench runs in Poppy

SIM_DIR := build/sim
SIM_DESIGN ?= design.json
SIM_JSON := python3 -c 'import json, sys; design = json.load(open("$(SIM_DESIGN)")); print(eval(sys.argv[1]))'
SIM_PERIOD = $(shell $(SIM_JSON) 'design["clocks"][0]["period_ns"]')
SIM_OPTIONS := --top wolin_fau_tb --timescale 1ns/1ps --threads 1
SIM_RANDOM_SEED ?= 7

# Run the simulator once per line of a file of plusargs, with the given options,
# and fail unless every run ends on BENCH PASS with no error
define sim_runs
	@failed=0; \
	while read -r arguments; do \
	  name=$(1)$$(echo "$$arguments" | sed 's/^+//; s/ +/,/g'); \
	  log=$(SIM_DIR)/$$name.log; \
	  poppy sim -f $(SIM_DIR)/files.f $(SIM_OPTIONS) $(2) $$arguments +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|^ERROR' $$log; then \
	    echo "simulator $$name: pass"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "simulator $$name: FAIL (exit $$status), see $$log"; \
	    grep -m 5 'BENCH FAIL\|^ERROR' $$log; \
	  fi; \
	done < $(3); \
	test $$failed -eq 0
endef

.PHONY: sim sim-xcheck sim-random sim-runs
sim: sim-xcheck sim-random sim-runs

$(SIM_DIR)/files.f: $(SIM_DESIGN)
	mkdir -p $(SIM_DIR)
	ls tb/models/*_ASAP7_75t_L.v > $@
	$(SIM_JSON) '"\n".join(design["files"] + design["bench"]["files"])' >> $@

# Four states, so that an unknown control output after reset fails the run
sim-xcheck: $(SIM_DIR)/files.f
	@echo "+test=xcheck" > $(SIM_DIR)/xcheck.txt
	$(call sim_runs,four_state_,,$(SIM_DIR)/xcheck.txt)

# Both resets at their minimum length from a random start state of the design
sim-random: $(SIM_DIR)/files.f
	@echo "+test=reset_both" > $(SIM_DIR)/random.txt
	$(call sim_runs,random_start_,--two-state=random:$(SIM_RANDOM_SEED) --two-state-module wolin_fau,$(SIM_DIR)/random.txt)

# Every bench run of design.json, two-state with registers from zero as in Verilator
sim-runs: $(SIM_DIR)/files.f
	@$(SIM_JSON) '"\n".join(design["bench"]["plusargs"])' > $(SIM_DIR)/runs.txt
	$(call sim_runs,,--x-initial 0,$(SIM_DIR)/runs.txt)
