# Setup repair after placement

# The flow's own step after detailed placement forgets the barred cells and
# repairs hold against ideal clocks, so repair setup here instead.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
