# Port buffers

# Sign-off wants a buffer between every switching port and the logic, and timing
# repair removes buffers that do not help timing. port_buffers_dont_touch marks (1)
# or frees (0) the buffer next to each signal port and returns how many there are:
# a repair of slew frees them to resize them, and marks them again afterwards.
proc port_buffers_dont_touch {value} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch $value
      incr count
    }
  }
  return $count
}

# Put a buffer on each signal input port whose one load is not a buffer or an
# inverter, or that has several loads, except the clock ports (PORT_BUFFER_EXCLUDE).
# The timing-driven placement can take out the buffer that the placement step put
# there. Returns the number of buffers inserted.
proc insert_port_buffers {} {
  set block [ord::get_db_block]
  set inserted 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"
        || [$bterm getName] in $::env(PORT_BUFFER_EXCLUDE)} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    set first [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB|INV)} [$first getName]]} {
      continue
    }
    set name [regsub -all {[][]} [$bterm getName] _]
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [$net getName] \
      -buffer_name port_buffer_$name -net_name port_buffer_net_$name
    incr inserted
  }
  return $inserted
}

puts "Port buffers kept: [port_buffers_dont_touch 1] of [llength [[ord::get_db_block] getBTerms]] ports"
