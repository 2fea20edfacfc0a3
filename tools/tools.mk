# Tool bindings

SYNTH_TOOL ?= gatesyn
ROUTER_EXE ?= /usr/local/bin/laypnr
EQUIVALENCE_TOOL ?= eqcheck

# Run the flow's OpenROAD steps on the router. -max_skew and -max_slew are the router's
# own tree options: without a skew bound its tree builder spends skew on timing, and
# without a slew aim it holds register clock pins to 32.6 ps, which took 1,207 tree
# buffers, 7 to 11 levels and 298 ps of insertion at SS in release 1.0. At 50 ps the
# tree has 973 buffers.
CTS_TOOL_ARGS := -max_skew 60 -max_slew 50
# The post-route ECO's repair, which the router does with a command of its own, and the
# 1.15 GHz grade's, with more rounds
ROUTED_REPAIR_TCL := tools/routed_repair.tcl
GRADE_ROUTED_REPAIR_TCL := tools/routed_repair_grade.tcl
# The grade's hold repair in scan shift on the routed database
GRADE_SHIFT_HOLD_TCL := tools/shift_hold_repair.tcl
# Timing repair after the tree and after global routing adds hold buffers only where an
# end misses the hold margin. Without -hold_missed_only the router's repair also pads
# ends that meet it narrowly, and after global routing it went on from 927 to 3,271
# buffers with the worst hold slack unchanged; the post-route ECO repairs hold again on
# extracted wires.
HOLD_REPAIR_ARGS := -hold_missed_only
# The ECO of release 1.2 repairs its new paths with the same command (flow/eco/timing.tcl)
ECO_REPAIR_TCL := tools/eco_repair.tcl
FLOW_TOOLS = OPENROAD_EXE=$(ROUTER_EXE) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" \
  ROUTED_REPAIR_TCL=$(CURDIR)/$(ROUTED_REPAIR_TCL) HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)" \
  ECO_REPAIR_TCL=$(CURDIR)/$(ECO_REPAIR_TCL)

# Synthesis
# The macros whose Liberty synthesis and the equivalence check read; empty for the
# releases' own pair (fakeram7_64x256 and fakeram_256x64)
SYNTH_MACROS ?=
export SYNTH_MACROS
SYNTH_DIR := build/synth
SYNTH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
SYNTH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC := constraints/func.sdc

.PHONY: synth equivalence

synth: $(SYNTH_DIR)/$(SYNTH_TOP).v

$(SYNTH_DIR)/$(SYNTH_TOP).v: tools/synth.tcl tools/tools.mk $(SYNTH_SDC) design.json $(SYNTH_FILES)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_TOP) $(SYNTH_SDC) $(SYNTH_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^synthesis:|FLOW-040' $(SYNTH_DIR)/synth.log

# Synthesis of the RTL with the ECO's change, whose netlist the ECO's edits and its
# equivalence check take as the new design
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(SYNTH_TOP).v

$(ECO_SYNTH_NETLIST): tools/synth.tcl tools/tools.mk $(SYNTH_SDC) $(ECO_DESIGN) $(ECO_RTL_FILES)
	mkdir -p $(ECO_SYNTH_DIR)
	$(SYNTH_TOOL) tools/synth.tcl $(ECO_SYNTH_DIR) $(SYNTH_TOP) $(SYNTH_SDC) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^synthesis:|FLOW-040' $(ECO_SYNTH_DIR)/synth.log

# Synthesis with every unit kept, to count cells by unit. The layout never uses it.
SYNTH_UNITS_DIR := build/synth-units

.PHONY: synth-units

synth-units: $(SYNTH_UNITS_DIR)/units.rpt

$(SYNTH_UNITS_DIR)/units.rpt: tools/synth_units.tcl tools/tools.mk $(SYNTH_SDC) design.json $(SYNTH_FILES)
	mkdir -p $(SYNTH_UNITS_DIR)
	$(SYNTH_TOOL) tools/synth_units.tcl $(SYNTH_UNITS_DIR) $(SYNTH_TOP) $(SYNTH_SDC) $(SYNTH_FILES) > $(SYNTH_UNITS_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_UNITS_DIR)/synth.log; exit 1; }
	@grep -E '^synthesis by unit:|FLOW-040' $(SYNTH_UNITS_DIR)/synth.log
	@cat $@

# Equivalence of a netlist with the RTL of a design description, by default the last
# netlist of the flow against release 1.1's RTL
NETLIST ?= $(PLACED_NETLIST)
EQUIVALENCE_DESIGN ?= design.json

equivalence: $(SYNTH_DIR)/$(SYNTH_TOP).v
	@test -n "$(NETLIST)" || { echo "equivalence: name the netlist, as NETLIST=PATH"; exit 1; }
	SYNTH_TOOL=$(SYNTH_TOOL) EQUIVALENCE_TOOL=$(EQUIVALENCE_TOOL) python3 tools/equivalence.py $(NETLIST) --design $(EQUIVALENCE_DESIGN) --stages $(SYNTH_DIR)/stages --work build/equivalence
