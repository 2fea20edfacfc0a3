# Power by instance for the breakdown

proc fail {message} {
  puts "power_breakdown: FAIL $message"
  exit 2
}

# Check the settings and inputs
foreach name {SIGNOFF_DIR CORNER OUT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set signoff $::env(SIGNOFF_DIR)
set corner $::env(CORNER)
if {$corner ni {TT SS FF}} {
  fail "unknown corner $corner"
}
foreach file {power/power.tcl power/ports.sdc layout/final.odb parasitics/TT.spef activity/activity.tcl} {
  if {![file readable $signoff/$file]} {
    fail "cannot read $signoff/$file"
  }
}
file mkdir $::env(OUT_DIR)
set started [clock seconds]
proc progress {message} {
  puts "power_breakdown: [expr {[clock seconds] - $::started}] s $message"
}

# Take the libraries from the sign-off power run
set script [open $signoff/power/power.tcl]
set text [read $script]
close $script
if {![regexp -line {^set ::so::here "([^"]+)"$} $text -> recorded_here]
    || ![regexp -line {^set ::so::libs (\[list .*\])$} $text -> library_list]} {
  fail "no library list in $signoff/power/power.tcl"
}
set recorded_signoff [file dirname $recorded_here]
set libraries {}
foreach library [string map {\[list {} \] {}} $library_list] {
  # The run's own folder may have moved since, so its files are taken from SIGNOFF_DIR
  if {[string first $recorded_signoff/ $library] == 0} {
    set library $signoff[string range $library [string length $recorded_signoff] end]
  }
  # Keep the SRAM views of the run at every corner, so that each session holds the same cells
  if {![regexp {/asap7sc7p5t_\w+_TT_nldm_\w+\.lib(\.gz)?$} $library]} {
    lappend libraries $library
    continue
  }
  lappend libraries [regsub {_TT_nldm_} $library "_${corner}_nldm_"]
}
if {[llength $libraries] < 15} {
  fail "only [llength $libraries] libraries for $corner in $signoff/power/power.tcl"
}
suppress_message STA 1212
foreach library $libraries {
  if {![file readable $library]} {
    fail "cannot read $library"
  }
  read_liberty $library
}
progress "read [llength $libraries] libraries for $corner"

# Load the layout and, at TT, its parasitics
read_db $signoff/layout/final.odb
if {$corner eq "TT"} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $signoff/parasitics/TT.spef] 1]
  read_spef $signoff/parasitics/TT.spef
  sta::set_path_divider /
}
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
progress "loaded the layout"

# Read the activity table without the loop that applies it
set handle [open $signoff/activity/activity.tcl]
set text [read $handle]
close $handle
set loop [string first "\nforeach " $text]
if {$loop < 0 || [string first sta::set_power_pin_activity $text $loop] < 0
    || [string first {string map {\\ {} / .}} $text $loop] < 0} {
  fail "the activity table has no loop that maps pin names as expected"
}
namespace eval ::so {}
eval [string range $text 0 $loop]
unset text
progress "read [array size ::so::activity] activities"

# Apply the activity to every pin and port once, through a single pin list
set applied 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($name)
    incr applied
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[info exists ::so::activity($name)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($name)
    incr applied
  }
}
progress "applied $applied activities"

# Compute the power of every standard cell at the workload's activity
set scene [sta::cmd_scene]
set cells {}
set registers {}
foreach inst [sta::network_leaf_instances] {
  set master [get_property $inst ref_name]
  if {[regexp {^(FILLER|TAPCELL|DECAP|fakeram)} $master]} {
    continue
  }
  set name [string map {\\ {}} [get_full_name $inst]]
  lappend cells [list $inst $name $master]
  if {[regexp {^(SDF|DFF)} $master]} {
    lappend registers $inst
  }
  set power($name) [sta::instance_power $inst $scene]
}
report_power
progress "power of [llength $cells] cells, [llength $registers] registers"

# Hold the registers' data pins still, so that only their clock switches
if {$corner eq "TT"} {
  set held 0
  foreach inst $registers {
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[get_property $pin lib_pin_name] in {D SI SE}} {
        sta::set_power_pin_activity $pin 0 0
        incr held
      }
    }
  }
  foreach inst $registers {
    set still([string map {\\ {}} [get_full_name $inst]]) [lindex [sta::instance_power $inst $scene] 0]
  }
  report_power
  progress "held $held data pins of [llength $registers] registers still"

  # Hold their outputs still too, which leaves the clock pin alone
  foreach inst $registers {
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[get_property $pin direction] eq "output"} {
        sta::set_power_pin_activity $pin 0 0
      }
    }
  }
  foreach inst $registers {
    set quiet([string map {\\ {}} [get_full_name $inst]]) [lindex [sta::instance_power $inst $scene] 0]
  }
  report_power
  progress "held the outputs of [llength $registers] registers still"
}

# Write the table
set table [open $::env(OUT_DIR)/power_$corner.tsv w]
puts $table "# Generated by scripts/power_breakdown.tcl from $signoff at $corner"
foreach library $libraries {
  puts $table "# library $library"
}
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_internal_w\tclock_pin_internal_w"
foreach cell $cells {
  lassign $cell inst name master
  set row [list $name $master {*}$power($name)]
  foreach part {still quiet} {
    lappend row [expr {[info exists ${part}($name)] ? [set ${part}($name)] : ""}]
  }
  puts $table [join $row \t]
}
close $table
progress "wrote $::env(OUT_DIR)/power_$corner.tsv"
