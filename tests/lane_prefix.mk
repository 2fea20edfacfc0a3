# Montgomery lane prefix adder testbench

# One folder for each RTL that the bench runs on (eco, grade or dense)
LANE_PREFIX_DIR = build/tests/lane_prefix/$(notdir $(ECO_RTL_DIR:/rtl=))
LANE_PREFIX_TIMEOUT ?= 300

# Patch a copy of the lane's unit testbench with the directed carry runs, and write the
# file list of that bench with the lane $(1) into $(2)
LANE_PREFIX_PATCH := tests/lane_prefix/montgomery_lane_tb.patch
define lane_prefix_files
mkdir -p $(dir $(2)); \
cp tb/unit/montgomery_lane_tb.sv $(dir $(2))montgomery_lane_tb.sv; \
patch -s $(dir $(2))montgomery_lane_tb.sv < $(LANE_PREFIX_PATCH) || exit 1; \
{ echo tb/models/ICGx1_ASAP7_75t_L.v; echo $(ECO_RTL_DIR)/clock_gate.v; \
  echo $(ECO_RTL_DIR)/word_multiplier.v; echo $(1); echo $(dir $(2))montgomery_lane_tb.sv; } > $(2)
endef

# Run the bench from the file list $(1) into the log $(2), and pass only on its count of
# checked products followed by its PASS line
define lane_prefix_verdict
timeout $(LANE_PREFIX_TIMEOUT) $(call montgomery_lane_sim,$(1),$(2)); status=$$?; \
tail -n 2 $(2); \
[ $$status -eq 0 ] && grep -qE '^montgomery_lane_tb: [0-9]+ products checked in [0-9]+ cycles$$' $(2) && \
  [ "$$(tail -n 1 $(2))" = "montgomery_lane_tb: PASS" ]
endef

# Mutants of the final prefix tree, each one group propagate net held at 0, named by its
# index 65 * level + bit: bit 63 of levels 0 to 4, and bits 50 and 63 of level 5. Level 6
# merges only bit 64, whose carry the lane drops, so no bench can catch a mutant there.
LANE_PREFIX_MUTANTS := 63 128 193 258 323 375 388

# Hold net $(1) at 0 in every merge and copy of the tree that reads it
lane_prefix_sed = s/group_propagate\[HERE\]/(HERE == $(1) ? 1'b0 : group_propagate[HERE])/g; \
  s/group_propagate\[SOURCE\]/(SOURCE == $(1) ? 1'b0 : group_propagate[SOURCE])/g

# Run the bench on mutant $(1), which it must fail with its errors counted
define lane_prefix_mutant
echo "test-lane-prefix-mutants: group_propagate[$(1)] at 0 (level $$(($(1) / 65)), bit $$(($(1) % 65)))"; \
mkdir -p $(LANE_PREFIX_DIR)/$(1); \
sed "$(call lane_prefix_sed,$(1))" $(ECO_RTL_DIR)/montgomery_lane.v > $(LANE_PREFIX_DIR)/$(1)/montgomery_lane.v; \
if cmp -s $(ECO_RTL_DIR)/montgomery_lane.v $(LANE_PREFIX_DIR)/$(1)/montgomery_lane.v; then \
  echo "test-lane-prefix-mutants: FAIL, mutant $(1) changed nothing"; exit 1; \
fi; \
$(call lane_prefix_files,$(LANE_PREFIX_DIR)/$(1)/montgomery_lane.v,$(LANE_PREFIX_DIR)/$(1)/files.f); \
if $(call lane_prefix_verdict,$(LANE_PREFIX_DIR)/$(1)/files.f,$(LANE_PREFIX_DIR)/$(1)/lane.log); then \
  echo "test-lane-prefix-mutants: FAIL, the testbench passed on mutant $(1)"; exit 1; \
elif grep -qE '^montgomery_lane_tb: [0-9]+ products checked, [1-9][0-9]* errors$$' $(LANE_PREFIX_DIR)/$(1)/lane.log && \
     [ "$$(tail -n 1 $(LANE_PREFIX_DIR)/$(1)/lane.log)" = "montgomery_lane_tb: FAIL" ]; then \
  grep -m 1 'ERROR' $(LANE_PREFIX_DIR)/$(1)/lane.log; \
else \
  echo "test-lane-prefix-mutants: FAIL, the run on mutant $(1) ended without counting its errors"; exit 1; \
fi
endef

.PHONY: test-lane-prefix test-lane-prefix-mutants

test-lane-prefix: $(ECO_RTL_FILES)
	@echo "test-lane-prefix: running the lane testbench on the RTL in $(ECO_RTL_DIR)"; \
	$(call lane_prefix_files,$(ECO_RTL_DIR)/montgomery_lane.v,$(LANE_PREFIX_DIR)/files.f); \
	if $(call lane_prefix_verdict,$(LANE_PREFIX_DIR)/files.f,$(LANE_PREFIX_DIR)/lane.log); then \
	  echo "test-lane-prefix: the lane testbench passes on the RTL in $(ECO_RTL_DIR)"; \
	else \
	  echo "test-lane-prefix: FAIL, see $(LANE_PREFIX_DIR)/lane.log"; exit 1; \
	fi

# The mutants count only against a bench that passes on the lane itself
test-lane-prefix-mutants: test-lane-prefix
	@$(foreach mutant,$(LANE_PREFIX_MUTANTS),$(call lane_prefix_mutant,$(mutant));) \
	echo "test-lane-prefix-mutants: the testbench failed on all $(words $(LANE_PREFIX_MUTANTS)) mutants as it must"
