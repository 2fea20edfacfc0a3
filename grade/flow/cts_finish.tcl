# Clock tree completion of the 1.15 GHz grade

# Put the named cells ahead of a clock gate's clock pin, in order
proc delay_gate_clock {gate cells serial label} {
  set block [ord::get_db_block]
  set inst [$block findInst $gate]
  if {$inst eq "NULL"} {
    error "$label clock delay: no instance $gate"
  }
  set clock_iterm [$inst findITerm CLK]
  set driver_net [$clock_iterm getNet]
  if {$driver_net eq "NULL"} {
    error "$label clock delay: $gate has no clock"
  }
  set clock_pin [get_pins [string map {\[ \\\[ \] \\\]} $gate]/CLK]
  set before [get_property $clock_pin arrival_max_rise]
  lassign [$inst getLocation] x y
  set stage 0
  foreach master_name $cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "$label clock delay: no master $master_name"
    }
    incr stage
    set name "${label}_clock_delay${serial}_$stage"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    $clock_iterm disconnect
    $clock_iterm connect $net
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    set driver_net $net
  }
  estimate_parasitics -placement
  set after [get_property $clock_pin arrival_max_rise]
  puts [format "%s clock delay: %s behind %d cells, clock pin %.1f ps later" \
          [string totitle $label] $gate [llength $cells] [expr {$after - $before}]]
}

# Delay the modular adders' clock gates
# The adders' operands come from registers on gated branches that leave the tree later
# than the adders' own gates, so the built tree clocks the sum registers up to 50 ps
# before the registers that launch into them. Buffers ahead of each adder's gates take
# that skew back. The sum gates get more delay than the result gates, which keeps the
# sum-to-result paths and the result's own fan-out within their slack.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set serial 0
foreach {gate cells} $::env(ADDER_CLOCK_DELAYS) {
  delay_gate_clock $gate $cells $serial adder
  incr serial
}

# Hang the SRAM clocks, match the lite clock and repair as the block does
source [file join [file dirname [info script]] .. .. flow cts_finish.tcl]

# Bring the port registers' branches to the mean clock arrival, and keep the scan chains'
# ends near it
source [file join [file dirname [info script]] port_clock_balance.tcl]
source [file join [file dirname [info script]] scan_ends.tcl]

# Legalize the new cells, read the constraints again, so that the port budgets count from
# the new mean arrival, and repair what the two steps changed
detailed_placement
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
