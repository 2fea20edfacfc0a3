# Wolin-FAU clock slew target of the routed clock slew stage
#
# Units are ps, as in the ASAP7 Liberty. Only the flow's routed clock slew stage reads
# this file: the level's sign-off constraints set no clock-path slew limit, and sign-off
# holds the clock pins of registers to 60 ps at the typical corner, which the stage's
# clock-pin target (ECO_CLOCK_PIN_SLEW in the flow's configuration) covers.

# Clock network
# Every pin of the clock network at a tenth of the core clock period (943 ps) at the
# slow corner, as in the derivative's constraints at the same period.
set_max_transition 94 -clock_path [all_clocks]
