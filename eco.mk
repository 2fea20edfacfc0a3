# Release 1.2: ECO on the routed database of release 1.1
#
# The Makefile does not include this file, and neither make signoff nor CI runs it: no
# layout that is signed off now needs release 1.2's ECO (release 1.2.2 is the grade's
# layout, bin1060.mk). Its stages (make final), the patch's test (test-eco-patch) and the
# comparison of its frozen table (check-eco-frozen, test-eco-frozen) run at commit
# 793d6ca, on the routed database of release 1.1 that the flow of that commit builds. The
# RTL change itself, which later releases start from, is made by eco/rtl.mk.

PATCH_RESULTS := $(FLOW_DIR)/results/asap7/$(DESIGN)/patch
PATCH_LOGS := $(FLOW_DIR)/logs/asap7/$(DESIGN)/patch
ECO_LIBERTY := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_LVT_TT_nldm_2*.lib.gz)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
ECO_SDC := eco/constraints/clock_slew.sdc
ECO_COMMON := flow/eco/eco_common.tcl
ECO_STAGE = $(FLOW) FLOW_VARIANT=patch ECO_EDITS=$(CURDIR)/$(ECO_DIR)/edits.tcl $(3) \
  RUN_SCRIPT=$(CURDIR)/flow/eco/$(1).tcl RUN_LOG_NAME_STEM=$(2) run > /dev/null \
  || { tail -n 20 $(PATCH_LOGS)/$(2).log; exit 1; }; \
  grep -E '^(ECO|Error)' $(PATCH_LOGS)/$(2).log

.PHONY: eco-synth eco-edits eco-patch eco-timing final test-eco-patch

eco-synth: $(ECO_SYNTH_NETLIST)

# Edits that carry the changed registers' logic and clock gates into the routed netlist
# Release 1.1's final step writes the database, netlist and constraints beside its DEF
$(ECO_DIR)/edits.tcl: $(ECO_SYNTH_NETLIST) $(ECO_RESULTS)/6_final.def scripts/eco_patch.py
	python3 scripts/eco_patch.py --new $(ECO_SYNTH_NETLIST) --layout $(ECO_RESULTS)/6_final.v \
	  --def $(ECO_RESULTS)/6_final.def --liberty $(ECO_LIBERTY) --out $@ --summary $(ECO_DIR)/patch_summary.json

eco-edits: $(ECO_DIR)/edits.tcl

# Stages on the routed database, each saved, each started again when its inputs change
$(PATCH_RESULTS)/7_1_patch.odb: $(ECO_RESULTS)/6_final.def $(ECO_DIR)/edits.tcl \
    flow/eco/patch.tcl $(ECO_COMMON)
	rm -rf $(FLOW_DIR)/{results,logs,reports,objects}/asap7/$(DESIGN)/patch
	mkdir -p $(PATCH_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(PATCH_RESULTS)/7_0_start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(PATCH_RESULTS)/7_0_start.sdc
	@$(call ECO_STAGE,patch,7_1_patch)

eco-patch: $(PATCH_RESULTS)/7_1_patch.odb

# Clock pins over the clock slew limit
# The limit joins the constraints here: the patch's own buffering of its new nets runs
# without it, and every later stage keeps it
$(PATCH_RESULTS)/7_2_clock.odb: $(PATCH_RESULTS)/7_1_patch.odb flow/eco/clock.tcl flow/eco/clock_slew.tcl $(ECO_SDC)
	@$(call ECO_STAGE,clock,7_2_clock,ECO_STAGE_IN=7_1_patch ECO_SDC=$(CURDIR)/$(ECO_SDC))

# Repair of the new paths on extracted parasitics, with the cells of release 1.1 held
$(PATCH_RESULTS)/7_3_repair.odb: $(PATCH_RESULTS)/7_2_clock.odb flow/eco/repair.tcl $(ECO_COMMON) $(ECO_REPAIR_TCL)
	@$(call ECO_STAGE,repair,7_3_repair,ECO_STAGE_IN=7_2_clock)

# Hold buffers that only the flow's clk launch on the AXI4-Lite inputs needs
$(PATCH_RESULTS)/7_4_hold.odb: $(PATCH_RESULTS)/7_3_repair.odb flow/eco/hold.tcl flow/eco/hold_removal.tcl
	@$(call ECO_STAGE,hold,7_4_hold,ECO_STAGE_IN=7_3_repair HOLD_REMOVAL_LIST=$(PATCH_RESULTS)/7_4_hold_removed.txt)

# Setup margin by threshold-voltage swaps in the functional mode, then the same swaps
# checked in scan shift
$(PATCH_RESULTS)/7_5_setup.odb: $(PATCH_RESULTS)/7_4_hold.odb flow/eco/setup_swap.tcl
	@$(call ECO_STAGE,setup_swap,7_5_setup,SETUP_SWAP_INPUT=$(PATCH_RESULTS)/7_4_hold.odb \
	  SETUP_SWAP_OUTPUT=$(PATCH_RESULTS)/7_5_setup.odb)
	@$(call ECO_STAGE,setup_swap,7_5_setup_shift,SETUP_SWAP_INPUT=$(PATCH_RESULTS)/7_5_setup.odb \
	  SETUP_SWAP_CHECK=1 SETUP_SWAP_SDC=$(CURDIR)/constraints/shift.sdc SETUP_SWAP_LIST=$(PATCH_RESULTS)/7_5_setup.swaps)
	cp $(PATCH_RESULTS)/7_4_hold.sdc $(PATCH_RESULTS)/7_5_setup.sdc

# The start's fill cells put back where they still fit, for the flow's fill step
$(PATCH_RESULTS)/5_2_route.odb: $(PATCH_RESULTS)/7_5_setup.odb flow/eco/close.tcl $(ECO_COMMON)
	@$(call ECO_STAGE,close,7_6_close,ECO_STAGE_IN=7_5_setup)

eco-timing: $(PATCH_RESULTS)/5_2_route.odb

# Fill cells, metal fill, the final report and the GDS of the ECO's layout
$(PATCH_RESULTS)/6_final.def: $(PATCH_RESULTS)/5_2_route.odb $(FINISH_HOOKS)
	$(FLOW) FLOW_VARIANT=patch do-5_3_fillcell do-5_route do-5_route.sdc do-finish

$(PATCH_RESULTS)/6_final.gds: $(PATCH_RESULTS)/6_final.def
	$(FLOW) FLOW_VARIANT=patch do-gds

final: $(PATCH_RESULTS)/6_final.def $(PATCH_RESULTS)/6_final.gds

# Show the patch failing on a new netlist whose register has another name than the layout's
test-eco-patch: $(ECO_SYNTH_NETLIST) $(ECO_RESULTS)/6_final.def
	@mkdir -p build/tests/eco
	@sed 's/u_control\.r_register\[0\]\$$_/u_control.r_register_renamed[0]$$_/' $(ECO_SYNTH_NETLIST) > build/tests/eco/renamed.v
	@python3 scripts/eco_patch.py --new build/tests/eco/renamed.v --layout $(ECO_RESULTS)/6_final.v \
	  --def $(ECO_RESULTS)/6_final.def --liberty $(ECO_LIBERTY) --out build/tests/eco/edits.tcl \
	  --summary build/tests/eco/summary.json > build/tests/eco/renamed.log 2>&1; \
	  status=$$?; tail -n 1 build/tests/eco/renamed.log; \
	  if [ $$status -eq 1 ] && grep -q '^eco patch: FAIL .*not in the layout' build/tests/eco/renamed.log; then \
	    echo "test-eco-patch: the patch failed on the renamed register as it must"; \
	  else \
	    echo "test-eco-patch: the patch did not fail on the renamed register (exit $$status)"; exit 1; \
	  fi

# The frozen table of the sign-off configuration lists exactly the cells that the ECO removed
ECO_FROZEN_TABLE := signoff/$(DESIGN)_eco.frozen.toml
ECO_FROZEN_LISTS := --swept $(PATCH_RESULTS)/7_1_removed.txt --hold $(PATCH_RESULTS)/7_4_hold_removed.txt \
  --start $(PATCH_RESULTS)/7_0_start_cells.txt
.PHONY: eco-frozen-table check-eco-frozen test-eco-frozen

eco-frozen-table: $(PATCH_RESULTS)/5_2_route.odb
	python3 scripts/eco_frozen.py $(ECO_FROZEN_LISTS) --out $(ECO_FROZEN_TABLE)

check-eco-frozen: $(PATCH_RESULTS)/5_2_route.odb
	@python3 scripts/eco_frozen.py $(ECO_FROZEN_LISTS) --out $(ECO_FROZEN_TABLE) --check

# Show the comparison failing on a table that misses one removed cell
test-eco-frozen: $(PATCH_RESULTS)/5_2_route.odb
	@mkdir -p build/tests/eco
	@awk '/^  "/ && !done { done = 1; next } { print }' $(ECO_FROZEN_TABLE) > build/tests/eco/frozen_short.toml; \
	  python3 scripts/eco_frozen.py $(ECO_FROZEN_LISTS) --out build/tests/eco/frozen_short.toml --check \
	    > build/tests/eco/frozen_short.log 2>&1; \
	  status=$$?; tail -n 1 build/tests/eco/frozen_short.log; \
	  if [ $$status -eq 1 ] && grep -q '^eco frozen: FAIL .*differs' build/tests/eco/frozen_short.log; then \
	    echo "test-eco-frozen: the comparison failed on the short table as it must"; \
	  else \
	    echo "test-eco-frozen: the comparison did not fail on the short table (exit $$status)"; exit 1; \
	  fi
