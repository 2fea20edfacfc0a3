# Floorplan hook

set flow_dir [file dirname [info script]]
source [file join $flow_dir keepout.tcl]
source [file join $flow_dir scan_swap.tcl]
