# Clock tree trial

# Usage: $(ROUTER_EXE) -threads 4 -no_init -exit scripts/added_cells_tree.tcl with
# LAYOUT (the placed database, 3_place.odb), SDC (its constraints), FLOW_CONFIG,
# PLATFORM_DIR, TOOLS_CONFIG (tools/tools.mk), TRIAL (Tcl commands run ahead of the tree,
# empty for none) and TRIAL_ARGS (options added to the flow's tree options, empty for
# none) in the environment. The flow's preparation of the
# tree is not run, so the SRAM clock pins stay sinks of the tree builder. Nothing is
# written back. Exits 2 where the trial cannot be made.

proc progress {text} {
  puts "clock tree trial: $text"
  flush stdout
}

proc fail {text} {
  puts "clock tree trial: FAIL $text"
  exit 2
}

foreach name {LAYOUT SDC FLOW_CONFIG PLATFORM_DIR TOOLS_CONFIG TRIAL TRIAL_ARGS} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {LAYOUT SDC FLOW_CONFIG TOOLS_CONFIG} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}
set platform $::env(PLATFORM_DIR)

# Load the slow corner, at which the tree is built
source [file join [file dirname [info script]] views libraries.tcl]
set settings [read_flow_settings clock_tree_trial $::env(FLOW_CONFIG) {ASAP7_USE_VT MACRO_NAMES}]
foreach library [corner_libraries clock_tree_trial $platform $settings SS] {
  read_liberty $library
}
read_db $::env(LAYOUT)
read_sdc $::env(SDC)
source $platform/setRC.tcl

# Take the flow's tree options from its settings
set text [exec cat $::env(FLOW_CONFIG)]
if {![regexp {export CTS_ARGS = ([^\n]*\\\n[^\n]*)} $text -> cts_args]} {
  fail "no CTS_ARGS in $::env(FLOW_CONFIG)"
}
set tools [exec cat $::env(TOOLS_CONFIG)]
if {![regexp {CTS_TOOL_ARGS := ([^\n]*)} $tools -> tool_args]} {
  fail "no CTS_TOOL_ARGS in $::env(TOOLS_CONFIG)"
}
set cts_args [string map [list "\\\n" " " {$(CTS_TOOL_ARGS)} $tool_args] $cts_args]

proc clock_buffers {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      incr count
    }
  }
  return $count
}
progress "[clock_buffers] tree buffers in [file tail $::env(LAYOUT)]"

# Build the tree
if {$::env(TRIAL) ne ""} {
  progress "trial: $::env(TRIAL)"
  eval $::env(TRIAL)
}
progress "clock_tree_synthesis $cts_args $::env(TRIAL_ARGS)"
clock_tree_synthesis {*}$cts_args {*}$::env(TRIAL_ARGS)
progress "[clock_buffers] tree buffers after the trial"
