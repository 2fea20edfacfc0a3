# Queue gate check in Poppy

# Run the testbench with the queue gate check beside it as a second top level, from the
# file list $(1) with the plusargs $(2), into the log $(3). Registers start at zero, as in
# the bench's own runs, and each run takes a build thread beside the simulation thread.
queue_gate_sim = poppy sim -f $(1) --top wolin_fau_tb --top queue_gate_check --timescale 1ns/1ps \
  --threads 1 --build-threads 1 --x-initial 0 $(2) > $(3) 2>&1 < /dev/null
