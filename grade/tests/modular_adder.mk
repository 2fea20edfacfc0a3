# Unit testbench of the grade's modular adder

MODULAR_ADDER_DIR := build/tests/modular_adder
MODULAR_ADDER_OPERATIONS ?= 200000
MODULAR_ADDER_TIMEOUT ?= 300
# The mutant chains the corrected sum's quarters as if no carry ever entered them
MODULAR_ADDER_MUTANT := s/assign corrected_chain\[quarter\] = corrected_chain\[quarter - 1\] ? corrected_carries1\[quarter - 1\] : corrected_carries0\[quarter - 1\];/assign corrected_chain[quarter] = corrected_carries0[quarter - 1];/

# Write the file list of the testbench with the adder in folder $(1) into $(2)
define modular_adder_files
{ echo tb/models/ICGx1_ASAP7_75t_L.v; echo $(1)/clock_gate.v; echo $(1)/modular_adder.v; \
  echo grade/tests/modular_adder_tb.sv; } > $(2)
endef

# The block's own unit bench of the adder (its locked copy) with the grade's scan enable
# port tied low, as a patched copy. It checks 20,000 random operations and edge cases and
# resets the adder with operations in flight, which the grade's bench does not.
MODULAR_ADDER_LOCKED_TB := tb/unit/modular_adder_tb.sv
MODULAR_ADDER_LOCKED_PATCH := grade/tests/modular_adder_tb.patch

# Write the file list of the block's bench with the adder in folder $(1) into $(2)
define modular_adder_locked_files
cp $(MODULAR_ADDER_LOCKED_TB) $(dir $(2))locked_tb.sv && patch -s $(dir $(2))locked_tb.sv < $(MODULAR_ADDER_LOCKED_PATCH) || exit 1; \
{ echo tb/models/ICGx1_ASAP7_75t_L.v; echo $(1)/clock_gate.v; echo $(1)/modular_adder.v; \
  echo $(dir $(2))locked_tb.sv; } > $(2)
endef

# Pass the block's bench only on its PASS line after its count of checked operations
define modular_adder_locked_verdict
timeout $(MODULAR_ADDER_TIMEOUT) $(call modular_adder_sim,$(1),,$(2)); status=$$?; \
grep -E '^modular_adder_tb: [0-9]+ operations checked' $(2); \
[ $$status -eq 0 ] && grep -qE '^modular_adder_tb: [0-9]+ operations checked$$' $(2) \
  && [ "$$(tail -n 1 $(2))" = "modular_adder_tb: PASS" ]
endef

# Pass only on the testbench's PASS line with every operation checked and no error
define modular_adder_verdict
timeout $(MODULAR_ADDER_TIMEOUT) $(call modular_adder_sim,$(1),+operations=$(MODULAR_ADDER_OPERATIONS),$(2)); status=$$?; \
grep '^modular adder check: [0-9]* operations issued' $(2); \
[ $$status -eq 0 ] && grep -q '^modular adder check: $(MODULAR_ADDER_OPERATIONS) operations issued, $(MODULAR_ADDER_OPERATIONS) checked, 0 errors$$' $(2) \
  && [ "$$(tail -n 1 $(2))" = "PASS" ]
endef

.PHONY: test-modular-adder test-modular-adder-mutant

test-modular-adder: $(GRADE_RTL_FILES) $(MODULAR_ADDER_LOCKED_TB) $(MODULAR_ADDER_LOCKED_PATCH)
	@mkdir -p $(MODULAR_ADDER_DIR)/locked
	@$(call modular_adder_files,$(GRADE_RTL_DIR),$(MODULAR_ADDER_DIR)/files.f); \
	if $(call modular_adder_verdict,$(MODULAR_ADDER_DIR)/files.f,$(MODULAR_ADDER_DIR)/grade.log); then \
	  echo "test-modular-adder: the grade's modular adder matches (a + b) mod q and (a - b) mod q"; \
	else \
	  echo "test-modular-adder: FAIL, see $(MODULAR_ADDER_DIR)/grade.log"; exit 1; \
	fi
	@$(call modular_adder_locked_files,$(GRADE_RTL_DIR),$(MODULAR_ADDER_DIR)/locked/files.f); \
	if $(call modular_adder_locked_verdict,$(MODULAR_ADDER_DIR)/locked/files.f,$(MODULAR_ADDER_DIR)/locked.log); then \
	  echo "test-modular-adder: the block's unit bench passes on the grade's modular adder"; \
	else \
	  echo "test-modular-adder: FAIL, the block's unit bench, see $(MODULAR_ADDER_DIR)/locked.log"; exit 1; \
	fi

# Show both testbenches failing on an adder whose upper quarters of the corrected sum never
# take a carry in
test-modular-adder-mutant: $(GRADE_RTL_FILES) $(MODULAR_ADDER_LOCKED_TB) $(MODULAR_ADDER_LOCKED_PATCH)
	@mkdir -p $(MODULAR_ADDER_DIR)/mutant; \
	cp $(GRADE_RTL_DIR)/clock_gate.v $(MODULAR_ADDER_DIR)/mutant/; \
	sed '$(MODULAR_ADDER_MUTANT)' $(GRADE_RTL_DIR)/modular_adder.v > $(MODULAR_ADDER_DIR)/mutant/modular_adder.v; \
	changed=$$(diff $(GRADE_RTL_DIR)/modular_adder.v $(MODULAR_ADDER_DIR)/mutant/modular_adder.v | grep -c '^>'); \
	if [ $$changed -ne 1 ]; then echo "test-modular-adder-mutant: FAIL, the mutant changed $$changed lines instead of 1"; exit 1; fi; \
	$(call modular_adder_files,$(MODULAR_ADDER_DIR)/mutant,$(MODULAR_ADDER_DIR)/mutant/files.f); \
	if $(call modular_adder_verdict,$(MODULAR_ADDER_DIR)/mutant/files.f,$(MODULAR_ADDER_DIR)/mutant.log); then \
	  echo "test-modular-adder-mutant: FAIL, the testbench passed on the mutant"; exit 1; \
	elif grep -q '^modular adder check: [0-9]* operations issued, [0-9]* checked, [1-9][0-9]* errors$$' $(MODULAR_ADDER_DIR)/mutant.log; then \
	  echo "test-modular-adder-mutant: the testbench failed on the mutant as it must"; \
	else \
	  echo "test-modular-adder-mutant: FAIL, the run on the mutant ended without counting its errors"; exit 1; \
	fi; \
	mkdir -p $(MODULAR_ADDER_DIR)/mutant/locked; \
	$(call modular_adder_locked_files,$(MODULAR_ADDER_DIR)/mutant,$(MODULAR_ADDER_DIR)/mutant/locked/files.f); \
	if $(call modular_adder_locked_verdict,$(MODULAR_ADDER_DIR)/mutant/locked/files.f,$(MODULAR_ADDER_DIR)/mutant_locked.log); then \
	  echo "test-modular-adder-mutant: FAIL, the block's unit bench passed on the mutant"; exit 1; \
	elif grep -qE '^modular_adder_tb: [0-9]+ operations checked, [1-9][0-9]* errors$$' $(MODULAR_ADDER_DIR)/mutant_locked.log; then \
	  echo "test-modular-adder-mutant: the block's unit bench failed on the mutant as it must"; \
	else \
	  echo "test-modular-adder-mutant: FAIL, the block's unit bench on the mutant ended without counting its errors"; exit 1; \
	fi
