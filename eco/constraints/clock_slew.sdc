# Wolin-FAU clock slew limit

# Units are ps, as in the ASAP7 Liberty.

# Clock network
# Hold every pin of the clock network to a tenth of the core clock period (943 ps).
set_max_transition 94 -clock_path [all_clocks]
