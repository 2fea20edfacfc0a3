# Testbench build and runs in Verilator

BENCH_DIR := build/bench
BENCH_TOP := wolin_fau_tb
BENCH_BIN := $(BENCH_DIR)/V$(BENCH_TOP)
BENCH_DESIGN ?= design.json
BENCH_JSON := python3 -c 'import json, sys; design = json.load(open("$(BENCH_DESIGN)")); print(eval(sys.argv[1]))'

# Sources from the design description, with the kit cells that the RTL instantiates
BENCH_RTL = $(shell $(BENCH_JSON) '" ".join(design["files"])')
BENCH_SOURCES = $(shell $(BENCH_JSON) '" ".join(design["bench"]["files"])')
BENCH_CELLS = $(wildcard tb/models/*_ASAP7_75t_L.v)
BENCH_PERIOD = $(shell $(BENCH_JSON) 'design["clocks"][0]["period_ns"]')

$(BENCH_BIN): $(BENCH_DESIGN) $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_CELLS) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o ../V$(BENCH_TOP) \
	  $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(BENCH_DIR)/build.log; exit 1; }

# Run every plusargs entry of design.json. A run passes only when its last line, before the
# report lines that Verilator itself adds after $finish (they begin with "- "), is BENCH PASS.
.PHONY: bench bench-build
bench-build: $(BENCH_BIN)

bench: $(BENCH_BIN)
	@$(BENCH_JSON) '"\n".join(design["bench"]["plusargs"])' > $(BENCH_DIR)/runs.txt
	@passed=0; failed=0; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_DIR)/$$name.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_BIN) $$arguments +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    passed=$$((passed + 1)); echo "bench $$name: pass in $$milliseconds ms"; \
	  else \
	    failed=$$((failed + 1)); echo "bench $$name: FAIL in $$milliseconds ms, see $$log"; \
	    grep -m 5 'BENCH FAIL\|%Error\|Assertion failed' $$log; \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "bench: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0
