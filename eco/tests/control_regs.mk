# Unit testbench of the control registers on the ECO RTL

CONTROL_REGS_DIR := build/tests/control_regs
CONTROL_REGS_TIMEOUT ?= 300

# Patch a copy of the unit testbench, which leaves the new scan_en port open, and write the
# file list of the bench with the control registers of the RTL in folder $(1) into $(2)
define control_regs_files
mkdir -p $(CONTROL_REGS_DIR); \
cp tb/unit/control_regs_tb.sv $(CONTROL_REGS_DIR)/control_regs_tb.sv; \
patch -s $(CONTROL_REGS_DIR)/control_regs_tb.sv < eco/tests/control_regs_tb.patch || exit 1; \
{ ls tb/models/*_ASAP7_75t_L.v; for file in clock_gate clock_mux reset_sync control_regs; do echo $(1)/$$file.v; done; \
  echo $(CONTROL_REGS_DIR)/control_regs_tb.sv; } > $(2)
endef

# Pass only on the bench's own PASS line with no error counted
define control_regs_verdict
timeout $(CONTROL_REGS_TIMEOUT) $(call control_regs_sim,$(1),$(2)); status=$$?; \
tail -n 2 $(2); \
[ $$status -eq 0 ] && grep -q '^[0-9]* checks, 0 errors$$' $(2) && [ "$$(tail -n 1 $(2))" = "PASS" ]
endef

.PHONY: test-control-regs test-control-regs-mutant

test-control-regs: $(ECO_RTL_FILES)
	@$(call control_regs_files,$(ECO_RTL_DIR),$(CONTROL_REGS_DIR)/files.f); \
	if $(call control_regs_verdict,$(CONTROL_REGS_DIR)/files.f,$(CONTROL_REGS_DIR)/eco.log); then \
	  echo "test-control-regs: the unit testbench passes on the ECO RTL"; \
	else \
	  echo "test-control-regs: FAIL, see $(CONTROL_REGS_DIR)/eco.log"; exit 1; \
	fi

# Show the unit testbench failing on held write data whose bit 15 is inverted, a mutant
# that the top-level testbench lets through since it never holds a data beat alone
test-control-regs-mutant: $(ECO_RTL_FILES)
	@mkdir -p $(CONTROL_REGS_DIR)/mutant; \
	cp $(ECO_RTL_DIR)/clock_gate.v $(ECO_RTL_DIR)/clock_mux.v $(ECO_RTL_DIR)/reset_sync.v $(CONTROL_REGS_DIR)/mutant/; \
	sed 's/data_held ? held_data : s_axil_wdata;/data_held ? held_data ^ 32'"'"'h8000 : s_axil_wdata;/' \
	  $(ECO_RTL_DIR)/control_regs.v > $(CONTROL_REGS_DIR)/mutant/control_regs.v; \
	if cmp -s $(ECO_RTL_DIR)/control_regs.v $(CONTROL_REGS_DIR)/mutant/control_regs.v; then \
	  echo "test-control-regs-mutant: FAIL, the mutant changed nothing"; exit 1; \
	fi; \
	$(call control_regs_files,$(CONTROL_REGS_DIR)/mutant,$(CONTROL_REGS_DIR)/mutant/files.f); \
	if $(call control_regs_verdict,$(CONTROL_REGS_DIR)/mutant/files.f,$(CONTROL_REGS_DIR)/mutant.log); then \
	  echo "test-control-regs-mutant: FAIL, the unit testbench passed on the mutant"; exit 1; \
	elif grep -q '^[0-9]* checks, [1-9][0-9]* errors$$' $(CONTROL_REGS_DIR)/mutant.log; then \
	  echo "test-control-regs-mutant: the unit testbench failed on the mutant as it must"; \
	else \
	  echo "test-control-regs-mutant: FAIL, the run on the mutant ended without counting its errors"; exit 1; \
	fi
