# Load check of a netlist view, with parasitics and constraints where given

source [file join [file dirname [info script]] libraries.tcl]
require_environment check_netlist {NETLIST CORNER EXPECTED_INSTANCES PHYSICAL DESIGN FLOW_CONFIG PLATFORM_DIR}
set design $::env(DESIGN)
source [file join [file dirname [info script]] check_lines.tcl]

if {[catch {
  # Read the kit as a chip team would. The kit's own Liberty warns of timing
  # groups on output ports, so that warning is held back for its files alone.
  set settings [read_flow_settings check_netlist $::env(FLOW_CONFIG) {ASAP7_USE_VT MACRO_NAMES}]
  foreach lef [layout_lefs check_netlist $::env(PLATFORM_DIR) $settings] {
    read_lef $lef
  }
  suppress_message STA 1212
  foreach library [corner_libraries check_netlist $::env(PLATFORM_DIR) $settings $::env(CORNER)] {
    read_liberty $library
  }
  unsuppress_message STA 1212

  # Link the netlist against the LEF and Liberty. Fill, tap and decap cells
  # have no Liberty, so the linker's warning is held back and every other
  # master is checked for a Liberty cell below.
  read_verilog $::env(NETLIST)
  suppress_message ORD 2011
  link_design $design
  unsuppress_message ORD 2011
  set block [ord::get_db_block]
  set instances [llength [$block getInsts]]
  set physical 0
  set unmodelled {}
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict incr masters [$inst getMaster]
  }
  dict for {master count} $masters {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      incr physical $count
    } elseif {[get_lib_cells -quiet [$master getName]] eq ""} {
      lappend unmodelled [$master getName]
    }
  }
  set expected $::env(EXPECTED_INSTANCES)
  set physical_wanted [expr {$::env(PHYSICAL) ? "with" : "without"}]
  check "netlist [file tail $::env(NETLIST)]" \
    [expr {$instances == $expected && ($::env(PHYSICAL) ? $physical > 0 : $physical == 0) && [llength $unmodelled] == 0}] \
    "$instances instances against $expected in the layout, $physical fill, tap and decap ($physical_wanted),\
     [llength $unmodelled] cell types without Liberty[first_items $unmodelled]"

  # Read the parasitics after linking: every net with a load must be annotated
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set unannotated 0
    set loaded {}
    foreach line [split $report "\n"] {
      if {![regexp {^\s+(\S+/\S+|\S+)\s*$} $line -> name] || [string match "Found*" $line]} {
        continue
      }
      incr unannotated
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      # An unconnected driver pin gives the net NULL, which has no loads
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "NULL"} {
        set net ""
      }
      if {$pin eq "" || ($net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
                                        || [llength [get_ports -quiet -of_objects $net]] > 0))} {
        lappend loaded $name
      }
    }
    if {![regexp {Found (\d+) unannotated drivers} $report -> found] || $found != $unannotated} {
      error "cannot read the parasitic annotation report"
    }
    check "parasitics [file tail $::env(SPEF)]" [expr {[llength $loaded] == 0}] \
      "[llength $loaded] nets with loads and no parasitics[first_items $loaded];\
       $unannotated drivers unannotated in all, the rest without a load or a wire"
  }

  # Read the constraints with nothing of the project or the sign-off command
  if {[info exists ::env(MODE_SDC)] && $::env(MODE_SDC) ne ""} {
    read_sdc $::env(MODE_SDC)
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    # Leave out three checks. The resets are asynchronous, bounded by a maximum
    # delay with no hold check, so their ports have no input delay and the first
    # synchronizer stages no hold check. The registers behind the lite clock mux
    # are counted with both clocks although case analysis passes only one to
    # them, with the committed constraints too.
    sta::redirect_string_begin
    check_setup -verbose -no_clock -no_output_delay -loops -generated_clocks
    set issues [lsearch -all -inline -not -regexp [split [sta::redirect_string_end] "\n"] {^\s*$}]
    foreach issue [lrange $issues 0 9] {
      puts "       check_setup: [string trim $issue]"
    }
    set figure "clocks [join $clocks {, }]; check_setup [expr {[llength $issues] ? "reports [lindex $issues 0]" : "clean"}]"
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
      append figure [format "; worst setup slack %.1f ps, hold slack %.1f ps at %s" \
        [worst_slack -max] [worst_slack -min] $::env(CORNER)]
    } else {
      append figure "; no slack without parasitics"
    }
    check "constraints [file tail $::env(MODE_SDC)]" [expr {[llength $clocks] > 0 && [llength $issues] == 0}] $figure
  }
} error]} {
  puts "FAIL   check_netlist: $error"
  exit 1
}

if {[llength $failures] > 0} {
  puts "check_netlist: FAIL [join $failures {, }]"
  exit 1
}
puts "check_netlist: PASS"
