# Clock tree report

# Usage: openroad -no_init -exit scripts/clock_report.tcl
# with DEF (a layout after the clock tree), MODE (name), MODE_SDC (the mode's
# constraints, one file or several read in order), FLOW_CONFIG (flow/config.mk) and
# PLATFORM_DIR (the ASAP7 platform) in the environment. Exits 1 where a clock pin's
# slew is over the SDC's clock slew limit, and 2 where the report cannot be made.

foreach name {DEF MODE MODE_SDC FLOW_CONFIG PLATFORM_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "clock_report: $name is not set"
    exit 2
  }
}
foreach file [list $::env(DEF) $::env(FLOW_CONFIG) {*}$::env(MODE_SDC)] {
  if {![file readable $file]} {
    puts "clock_report: cannot read $file"
    exit 2
  }
}
set mode $::env(MODE)
set platform $::env(PLATFORM_DIR)

# Read the threshold voltages, macros and lite clock cells from the flow settings
source [file join [file dirname [info script]] flow_settings.tcl]
set settings [read_flow_settings clock_report $::env(FLOW_CONFIG) {ASAP7_USE_VT MACRO_NAMES LITE_CLOCK_MUX}]

# Load the three corners. Insertion delay and the lite clock window are given at the
# setup and hold corners, and clock slews at all three.
set corners {ss SS tt TT ff FF}
set timing_corners {ss SS ff FF}
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
  set libraries {}
  foreach vt [dict get $settings ASAP7_USE_VT] {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend libraries {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
    }
  }
  foreach macro [dict get $settings MACRO_NAMES] {
    lappend libraries $platform/lib/NLDM/$macro.lib
  }
  if {[llength $libraries] < 6} {
    puts "clock_report: the $tag libraries are missing from $platform"
    exit 2
  }
  foreach library $libraries {
    read_liberty -corner $corner $library
  }
}
read_layout $platform [dict get $settings MACRO_NAMES] $::env(DEF)

# Extract a routed layout, and estimate wires on a placed one. The extraction is written
# to a temporary file and read back, since only a read SPEF annotates the timer, and the
# layout's own folder may be read only.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform/setRC.tcl
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  close [file tempfile spef clock_report.spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    puts "clock_report: cannot read the parasitic annotation report"
    exit 2
  }
  if {$unannotated > 0.01 * [llength [$block getNets]]} {
    puts "clock_report: $unannotated drivers have no extracted parasitics"
    exit 2
  }
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Read the mode's constraints with the tree in place and the wires known, since the
# port budgets take their reference register from the arrivals when they are read
set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
puts "Clock report: mode $mode, $parasitics, [file tail $::env(DEF)]"

# Return {early late} of a rising edge of a clock at a pin and corner
proc rise_arrival {pin corner clock} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Return the largest rising or falling slew at a pin and corner
proc largest_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -scenes $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  set largest ""
  foreach value [regexp -all -inline {[-0-9.]+:([-0-9.]+)} $text] {
    if {[regexp {:([-0-9.]+)$} $value -> late] && ($largest eq "" || $late > $largest)} {
      set largest $late
    }
  }
  return $largest
}

# Find the SDC's clock slew limits, by clock, in the constraints as the timer
# holds them. A clock with several limits (rise and fall) keeps the smallest.
set limits [dict create]
close [file tempfile sdc_copy clock_report.sdc]
write_sdc -no_timestamp $sdc_copy
set written [open $sdc_copy]
foreach line [split [read $written] "\n"] {
  if {![string match "set_max_transition*-clock_path*" $line]} {
    continue
  }
  if {![regexp {set_max_transition\s+(?:-\S+\s+)*?([0-9.eE+-]+)\s} $line -> limit]
      || ![regexp {get_clocks\s+\{?([^\]\}]+)} $line -> names]} {
    puts "clock_report: cannot read the clock slew limit in: $line"
    exit 2
  }
  foreach name $names {
    if {![dict exists $limits $name] || $limit < [dict get $limits $name]} {
      dict set limits $name $limit
    }
  }
}
close $written
file delete $sdc_copy

# Insertion delay and skew of each clock's registers, with the SRAMs apart
set failures 0
set macros [dict get $settings MACRO_NAMES]
set clock_pins {}
set sram_pins {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  lappend clock_pins $pin
  if {[get_property $pin direction] eq "input" && [get_property [$pin instance] ref_name] in $macros} {
    lappend sram_pins $pin
  }
}
set ports [[sta::top_instance] pin_iterator]
while {[$ports has_next]} {
  set pin [$ports next]
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
$ports finish
puts [format "%-14s %-3s %7s %9s %9s %9s %9s %9s" clock "" registers "min ps" "mean ps" "max ps" "skew ps" "SRAM ps"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers [all_registers -rise_clock $name -clock_pins]
  if {[llength $registers] == 0} {
    continue
  }
  foreach pin $sram_pins {
    if {$pin ni $registers} {
      lappend registers $pin
    }
  }
  dict for {corner tag} $timing_corners {
    set arrivals {}
    set sram_arrivals {}
    foreach pin $registers {
      set arrival [rise_arrival $pin $corner $name]
      if {$arrival eq ""} {
        continue
      }
      set middle [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}]
      if {[get_property [$pin instance] ref_name] in $macros} {
        lappend sram_arrivals $middle
      } else {
        lappend arrivals $middle
      }
    }
    if {[llength $arrivals] == 0} {
      puts "FAIL   $name reaches no register at $tag"
      incr failures
      continue
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set sram [expr {[llength $sram_arrivals] > 0
                    ? [format "%.1f-%.1f" [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
                    : "-"}]
    puts [format "%-14s %-3s %7d %9.1f %9.1f %9.1f %9.1f %9s" $name $tag [llength $arrivals] \
            $low $mean $high [expr {$high - $low}] $sram]
  }
}

# Name the kind of each clock network pin: the SRAM clock buffers are those that drive
# an SRAM clock pin, and the lite clock's delay chain is named by the tree stage
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}
set sram_buffers [dict create]
foreach pin $sram_pins {
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set sram_buffers [get_full_name [$driver instance]] 1
  }
}
set lite_mux [dict get $settings LITE_CLOCK_MUX]
set kinds [dict create]
set kind_pins [dict create]
foreach pin $clock_pins {
  set pin_name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    set kind "input port"
  } elseif {$pin in $sram_pins} {
    set kind "SRAM clock pin"
  } else {
    set instance [$pin instance]
    set instance_name [get_full_name $instance]
    set cell [get_property $instance ref_name]
    set side [expr {[get_property $pin direction] eq "input" ? "input" : "output"}]
    if {[string match ICG* $cell]} {
      set kind "ICG [get_property $pin lib_pin_name]"
    } elseif {[dict exists $register_pins $pin_name]} {
      set kind "register clock pin"
    } elseif {[dict exists $sram_buffers $instance_name]} {
      set kind "SRAM clock buffer $side"
    } elseif {$instance_name eq $lite_mux} {
      set kind "lite clock mux $side"
    } elseif {[string match lite_clock_delay* $instance_name]} {
      set kind "lite delay chain $side"
    } elseif {[string match {BUF*} $cell] || [string match {INV*} $cell]} {
      set kind "tree buffer $side"
    } else {
      set kind "other cell $side ($cell)"
    }
  }
  dict set kinds $pin_name $kind
  dict lappend kind_pins $kind $pin_name
}

# Slew at every pin of the clock network at each corner, against the SDC's limit
set slews [dict create]
dict for {corner tag} $corners {
  foreach pin $clock_pins {
    dict set slews $tag [get_full_name $pin] [largest_slew $pin $corner]
  }
}
puts [format "%-14s %-3s %7s %9s %9s  %s" clock "" pins "limit ps" "worst ps" "worst pin"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : ""}]
  set pins {}
  foreach pin $clock_pins {
    if {$name in [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  dict for {corner tag} $corners {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $pins {
      set pin_name [get_full_name $pin]
      set slew [dict get $slews $tag $pin_name]
      if {$slew eq ""} {
        puts "FAIL   no slew at $pin_name ($tag)"
        incr failures
        continue
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin_name
      }
      if {$limit ne "" && $slew > $limit} {
        if {$over < 10} {
          puts [format "FAIL   %s %s slew %.1f ps over %s ps at %s (%s)" $name $tag $slew $limit $pin_name \
                  [dict get $kinds $pin_name]]
        }
        incr over
      }
    }
    puts [format "%-14s %-3s %7d %9s %9.1f  %s" $name $tag [llength $pins] \
            [expr {$limit eq "" ? "none" : $limit}] $worst $worst_pin]
    if {$over > 0} {
      puts "FAIL   $name $tag: $over clock pins over the slew limit of $limit ps"
      incr failures
    }
  }
}
if {[dict size $limits] == 0} {
  puts "Note: the $mode constraints set no clock slew limit (set_max_transition -clock_path), so no clock slew is judged"
}

# Worst slew of each kind of clock network pin, over every clock of the mode
set tags [dict values $corners]
puts [format "%-30s %6s %8s %8s %8s  %s" "slew by pin kind" pins {*}[lmap tag $tags {string cat "$tag ps"}] \
        "worst pin at [lindex $tags 0]"]
foreach kind [lsort [dict keys $kind_pins]] {
  set members [dict get $kind_pins $kind]
  set worst {}
  set worst_pin "-"
  foreach tag $tags {
    set largest 0.0
    foreach pin_name $members {
      set slew [dict get $slews $tag $pin_name]
      if {$slew ne "" && $slew >= $largest} {
        set largest $slew
        if {$tag eq [lindex $tags 0]} {
          set worst_pin $pin_name
        }
      }
    }
    lappend worst $largest
  }
  puts [format "%-30s %6d %8.1f %8.1f %8.1f  %s" $kind [llength $members] {*}$worst $worst_pin]
}

# The worst clock network pins at the setup corner
set ranked {}
dict for {pin_name slew} [dict get $slews [lindex $tags 0]] {
  if {$slew ne ""} {
    lappend ranked [list $pin_name $slew]
  }
}
puts [format "%-30s %8s %8s %8s  %s" "worst clock pins" {*}[lmap tag $tags {string cat "$tag ps"}] pin]
foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 9] {
  set pin_name [lindex $entry 0]
  puts [format "%-30s %8.1f %8.1f %8.1f  %s" [dict get $kinds $pin_name] \
          {*}[lmap tag $tags {dict get $slews $tag $pin_name}] $pin_name]
}

# Worst slack of the register paths from one clock to another at a corner, or an empty
# string. Scan inputs are left out: the functional mode holds scan_en low, so the paths
# into SI never capture, although the timer still checks them.
proc crossing_slack {from to corner path_delay} {
  set starts {}
  foreach pin [all_registers -rise_clock $from -clock_pins] {
    if {$from in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      lappend starts $pin
    }
  }
  if {[llength $starts] == 0} {
    return ""
  }
  set paths [find_timing_paths -from $starts -to [get_clocks $to] -path_delay $path_delay \
               -scenes $corner -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    if {[get_property [get_property $path endpoint] lib_pin_name] ni {SI SE}} {
      return [get_property $path slack]
    }
  }
  return ""
}

# How far lite_clk may arrive after clk at the block's pins (a negative figure is
# before): the register paths from clk to lite_clk gain setup slack and lose hold slack
# by that difference, and the paths back the other way the opposite
if {[llength [get_clocks -quiet clk]] > 0 && [llength [get_clocks -quiet lite_clk]] > 0} {
  puts [format "%-22s %-3s %11s %11s" crossing "" "setup ps" "hold ps"]
  set earliest ""
  set latest ""
  dict for {corner tag} $timing_corners {
    set slacks [dict create]
    foreach {from to} {clk lite_clk lite_clk clk} {
      foreach path_delay {max min} {
        set slack [crossing_slack $from $to $corner $path_delay]
        if {$slack eq ""} {
          puts "FAIL   no register path from $from to $to outside the scan inputs at $tag"
          incr failures
          set slack 0.0
        }
        dict set slacks $from $path_delay $slack
      }
      puts [format "%-22s %-3s %11.1f %11.1f" "$from to $to" $tag \
              [dict get $slacks $from max] [dict get $slacks $from min]]
    }
    set low [expr {max(-[dict get $slacks clk max], -[dict get $slacks lite_clk min])}]
    set high [expr {min([dict get $slacks clk min], [dict get $slacks lite_clk max])}]
    puts [format "window %-15s %-3s %+.1f to %+.1f ps (lite_clk after clk at the pins)" "" $tag $low $high]
    set earliest [expr {$earliest eq "" ? $low : max($earliest, $low)}]
    set latest [expr {$latest eq "" ? $high : min($latest, $high)}]
  }
  puts [format "window %-15s %-3s %+.1f to %+.1f ps over both corners" "" all $earliest $latest]
  if {$earliest > $latest} {
    puts "FAIL   no arrival window of lite_clk against clk meets both corners"
    incr failures
  }
}

if {$failures > 0} {
  puts "Clock report: $failures failures in mode $mode"
  exit 1
}
puts "Clock report: mode $mode passed"
