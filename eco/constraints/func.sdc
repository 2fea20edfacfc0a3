# Wolin-FAU functional mode with the clock slew limit

# Units are ps and fF, as in the ASAP7 Liberty.

# Sign-off constraints of the mode
# The mode file is found from this file's own place, with links resolved, so that the
# timer, the router and the sign-off command read it from any working folder.
source [file normalize [file join [info script] .. .. .. constraints func.sdc]]

# Clock network
source [file normalize [file join [info script] .. clock_slew.sdc]]
