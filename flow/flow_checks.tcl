# Checks after global placement

# Put back the input port buffers that the timing-driven placement took out, and keep
# every port buffer before any timing repair can take one out
source [file join [file dirname [info script]] port_buffers.tcl]
puts "Port buffers inserted: [insert_port_buffers]"
puts "Port buffers kept: [port_buffers_dont_touch 1]"

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Read the constraints again and fail on any object that matches nothing
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC_FILE)
set messages [sta::redirect_string_end]
set unmatched 0
foreach line [split $messages "\n"] {
  if {[regexp -nocase {not found|does nothing|matches nothing} $line]} {
    puts "  $line"
    incr unmatched
  }
}
puts "Constraints matching nothing: $unmatched"
incr failures $unmatched

# Fail on unclocked registers and on unconstrained endpoints. An endpoint
# that only a set_max_delay bounds, as from an asynchronous reset pin, counts
# as constrained, as it does at sign-off.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set messages [sta::redirect_string_end]
set listed 0
set parsed 0
set unconstrained 0
set bounded 0
foreach line [split $messages "\n"] {
  if {[regexp {There (?:are|is) (\d+)} $line -> count]} {
    incr listed $count
  } elseif {[regexp {^\s+(\S+)$} $line -> pin_name]} {
    incr parsed
    set pin [get_pins -quiet $pin_name]
    set slack [expr {$pin eq "" ? "INF" : [get_property $pin slack_max]}]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      incr bounded
      continue
    }
    puts "  $pin_name"
    incr unconstrained
  } elseif {[string trim $line] ne ""} {
    puts "  $line"
  }
}
if {$parsed != $listed} {
  puts "  check_setup listed $listed pins, of which $parsed could be read"
  incr unconstrained [expr {abs($listed - $parsed)}]
}
puts "Unconstrained endpoints and unclocked registers: $unconstrained ($bounded bounded by set_max_delay alone)"
incr failures $unconstrained

# Hold every macro inside the die, clear of the keep-out and of each other, in R0 or MY
lassign [keepout_box] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER PLACED}} {
    lappend problems "not placed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "outside the die"
  }
  if {[$box xMax] > round($keepout_x0 * $dbu) && [$box yMax] > round($keepout_y0 * $dbu)} {
    lappend problems "in the keep-out"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {[llength $problems] > 0} {
    puts "  $name: [join $problems {, }]"
    incr illegal
  }
}
puts "Illegal macros: $illegal of [llength $macros]"
incr failures $illegal

# Every supply pin must sit on a supply net of its own kind
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 20} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
puts "Unconnected supply pins: $unconnected"
incr failures $unconnected

# Each supply net must be one connected grid
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    puts "  $net_name: $message"
    incr failures
  }
}

if {$failures > 0} {
  error "flow checks: $failures failures after global placement"
}
puts "Flow checks passed"
