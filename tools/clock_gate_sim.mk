# Clock gate check in Poppy

# Run the testbench with the clock gate check beside it as a second top level, from the
# file list $(1) with the plusargs $(2), into the log $(3). Registers start at zero, as in
# the bench's own runs. Each run still keeps a build thread beside the simulation thread,
# so it takes two cores, and make -j 2 keeps the mutant runs within four.
clock_gate_sim = poppy sim -f $(1) --top wolin_fau_tb --top clock_gate_check --timescale 1ns/1ps \
  --threads 1 --build-threads 1 --x-initial 0 $(2) > $(3) 2>&1 < /dev/null

# Run the unit testbench of the control registers from the file list $(1) into the log $(2)
control_regs_sim = poppy sim -f $(1) --top control_regs_tb --timescale 1ns/1ps \
  --threads 1 --build-threads 1 > $(2) 2>&1 < /dev/null

# Run the modular adder's unit testbench from the file list $(1) with the plusargs $(2) into
# the log $(3)
modular_adder_sim = poppy sim -f $(1) --top modular_adder_tb --timescale 1ns/1ps \
  --threads 1 --build-threads 1 $(2) > $(3) 2>&1 < /dev/null

# Run the Montgomery lane's unit testbench from the file list $(1) into the log $(2)
montgomery_lane_sim = poppy sim -f $(1) --top montgomery_lane_tb --timescale 1ns/1ps \
  --threads 1 --build-threads 1 > $(2) 2>&1 < /dev/null

# Run the input queue's start edge testbench from the file list $(1) into the log $(2)
stream_in_start_sim = poppy sim -f $(1) --top stream_in_start_tb --timescale 1ns/1ps \
  --threads 1 --build-threads 1 > $(2) 2>&1 < /dev/null
