# Placement replay

# Usage: $(ROUTER_EXE) -threads 4 -no_init -exit scripts/added_cells_replay.tcl with
# LAYOUT (the pin placement's database, 3_2_place_iop.odb), SDC (2_floorplan.sdc),
# FLOW_CONFIG, PLATFORM_DIR and KEEP (the placer's -keep_resize_below_overflow, empty for
# its default) in the environment. Runs global placement, the placement repair and the
# setup repair after detailed placement as the flow does, and counts the cells that each
# inserts. Nothing is written back. Exits 2 where the replay cannot be made.

proc progress {text} {
  puts "placement replay: $text"
  flush stdout
}

proc fail {text} {
  puts "placement replay: FAIL $text"
  exit 2
}

foreach name {LAYOUT SDC FLOW_CONFIG PLATFORM_DIR KEEP} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {LAYOUT SDC FLOW_CONFIG} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}
set platform $::env(PLATFORM_DIR)

# Load both flow corners
source [file join [file dirname [info script]] views libraries.tcl]
set settings [read_flow_settings placement_replay $::env(FLOW_CONFIG) \
                {ASAP7_USE_VT MACRO_NAMES SLEW_MARGIN CAP_MARGIN TNS_END_PERCENT PLACE_DENSITY}]
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach library [corner_libraries placement_replay $platform $settings $tag] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(LAYOUT)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# Bar the cells that the flow bars
set text [exec cat $::env(FLOW_CONFIG)]
if {![regexp {override DONT_USE_CELLS = ([^\n]*)} $text -> dont_use]} {
  fail "no DONT_USE_CELLS in $::env(FLOW_CONFIG)"
}
set_dont_use $dont_use

# Count cells by name
proc count {pattern} {
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      incr found
    }
  }
  return $found
}
proc standard_cells {} {
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      incr found
    }
  }
  return $found
}
set start [standard_cells]
progress "$start standard cells in [file tail $::env(LAYOUT)]"

# Global placement as the flow runs it
remove_buffers
buffer_ports
set keep {}
if {$::env(KEEP) ne ""} {
  set keep [list -keep_resize_below_overflow $::env(KEEP)]
}
global_placement -density [dict get $settings PLACE_DENSITY] -pad_left 0 -pad_right 0 -routability_driven \
  -timing_driven -force_center_initial_place -min_phi_coef 0.95 -max_phi_coef 1.05 {*}$keep
estimate_parasitics -placement
set placed [standard_cells]
progress "global placement: [count rebuffer*] rebuffer cells, $placed standard cells"

# Placement repair
repair_design -slew_margin [dict get $settings SLEW_MARGIN] -cap_margin [dict get $settings CAP_MARGIN]
set repaired [standard_cells]
progress "placement repair: [expr {$repaired - $placed}] cells added"

# Detailed placement and setup repair
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns [dict get $settings TNS_END_PERCENT]
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
progress "setup repair: [expr {[standard_cells] - $repaired}] cells added"
progress "end: [standard_cells] standard cells, [count rebuffer*] rebuffer, [count load_slew*] load_slew"
