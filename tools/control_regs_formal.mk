# Control register proof and lockstep run

# Run the proof job in folder $(1), which holds the two netlists and the Liberty file in
# in/, into $(1)/proof.log, for at most $(2) seconds. The checker refuses a path through a
# symbolic link and inputs in its working folder, so it runs in the real folder with its
# inputs one level below.
control_regs_proof_found = command -v $(EQUIVALENCE_TOOL) > /dev/null
control_regs_proof = cp tools/control_regs_proof.yaml $(1)/job.yaml && cd "$$(realpath $(1))" \
  && timeout $(2) $(EQUIVALENCE_TOOL) --config job.yaml > proof.log 2>&1 < /dev/null

# Read the verdict and the differing registers or outputs from the log $(1). Only exit 0
# with this verdict is a proof: exit 2 is no answer, and a real fault can end there too.
control_regs_proof_verdict = sed -n 's/.*Verdict: //p' $(1) | tail -n 1
control_regs_proof_equal = grep -q 'Verdict: EQUIVALENT (exit 0)' $(1)
control_regs_proof_differences = sed -n 's/.*Found difference for PO: \([^ ]*\).*/\1/p' $(1)
control_regs_proof_assumptions = sed -n 's/.*Verdict: EQUIVALENT (exit 0): .*, assuming //p' $(1)

# Print the state bits of each design and the output bits that the report $(1) counts
control_regs_proof_counts = python3 -c 'import json, sys; counted = json.load(open(sys.argv[1]))["counted"]; \
  print(*counted["stores"], counted["outputs_compared"])' $(1)

# Run the lockstep testbench from the file list $(1) with the plusargs $(2) into the log
# $(3). Registers start at zero, as in the bench's own runs.
control_regs_lockstep_found = command -v poppy > /dev/null
control_regs_lockstep_sim = poppy sim -f $(1) --top control_regs_lockstep --timescale 1ns/1ps \
  --threads 1 --build-threads 1 --x-initial 0 $(2) > $(3) 2>&1 < /dev/null
