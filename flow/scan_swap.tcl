# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net scan_en"
}
set excluded $::env(SCAN_EXCLUDE)

# Collect the flops to swap
set swaps {}
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  if {[regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    lappend swaps [list $inst "SDFH$drive$suffix"]
  } elseif {[$master isSequential] && ![$master isBlock] \
              && ![regexp {^(SDFH|ICG)} [$master getName]]} {
    lappend others "$name ([$master getName])"
  }
}
if {[llength $others] > 0} {
  puts "Error: flops without a scan twin:"
  foreach other $others {
    puts "  $other"
  }
  error "scan swap: [llength $others] flops without a scan twin"
}

# Replace each flop by its scan twin under the same name
foreach swap $swaps {
  lassign $swap inst scan_master_name
  set scan_master [$db findMaster $scan_master_name]
  if {$scan_master eq "NULL"} {
    error "scan swap: no master $scan_master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
}
puts "Scan swap: [llength $swaps] flops replaced by SDFH"
