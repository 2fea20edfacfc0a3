# Port buffers

# Keep the buffer next to each signal port. Repair removes buffers that do not
# help timing, and sign-off wants a buffer between every switching port and the
# logic.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "Port buffers kept: $kept of [llength [[ord::get_db_block] getBTerms]] ports"
