# Control register netlist for the proof

# Elaborate and flatten, with no optimization that could hide a difference
hierarchy -check -top control_regs
proc
flatten
opt_clean

# Lower to single-bit gates and flip-flops, which the checker reads on both sides
techmap

# Tie the x that proc writes for the unreachable arms of the read multiplexer to 0. The
# checker refuses an x on a gate input, and both versions get the same tie.
setundef -zero
opt_clean
check -assert
