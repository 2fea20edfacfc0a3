# Load check of the abstract and the timing views

source [file join [file dirname [info script]] libraries.tcl]
require_environment check_abstract {VIEWS_DIR VIEWS_WORK DESIGN FLOW_CONFIG PLATFORM_DIR VIEWS_PERIOD}
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)
source [file join [file dirname [info script]] check_lines.tcl]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

if {[catch {
  set settings [read_flow_settings check_abstract $::env(FLOW_CONFIG) {DIE_AREA IO_PLACER_H IO_PLACER_V}]
  lassign [dict get $settings DIE_AREA] die_x0 die_y0 die_x1 die_y1
  set pin_layers [concat [dict get $settings IO_PLACER_H] [dict get $settings IO_PLACER_V]]

  # Read the technology, the cells' site and the block's abstract
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $views/$design.lef
  set master ""
  set site ""
  foreach lib [[ord::get_db] getLibs] {
    if {[$lib findMaster $design] ne "NULL"} {
      set master [$lib findMaster $design]
    }
    if {[$lib findSite asap7sc7p5t] ne "NULL"} {
      set site [$lib findSite asap7sc7p5t]
    }
  }
  if {$master eq "" || $site eq ""} {
    error "the abstract has no macro $design, or the cells no site"
  }

  # Find the keep-out as the floorplan does: a quarter of the width by a third
  # of the height in the north-east corner, on the site and row grid
  set site_width [microns [$site getWidth]]
  set row_height [microns [$site getHeight]]
  set keepout_x0 [expr {$die_x0 + floor(($die_x1 - ($die_x1 - $die_x0) / 4.0 - $die_x0) / $site_width) * $site_width}]
  set keepout_y0 [expr {$die_y0 + floor(($die_y1 - ($die_y1 - $die_y0) / 3.0 - $die_y0) / $row_height) * $row_height}]

  # Outline
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  check outline [expr {[$master isBlock] && abs($width - ($die_x1 - $die_x0)) < 1e-3 && abs($height - ($die_y1 - $die_y0)) < 1e-3}] \
    [format "%.2f x %.2f um, class [$master getType]" $width $height]

  # Signal pins on the edge, on the pin layers, outside the keep-out
  set signals {}
  set misplaced {}
  set supplies [dict create]
  foreach term [$master getMTerms] {
    set type [$term getSigType]
    if {$type in {POWER GROUND}} {
      foreach mpin [$term getMPins] {
        foreach box [$mpin getGeometry] {
          dict lappend supplies [$term getName] [[$box getTechLayer] getName]
        }
      }
      continue
    }
    lappend signals [$term getName]
    set shapes 0
    foreach mpin [$term getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        set x0 [microns [$box xMin]]
        set y0 [microns [$box yMin]]
        set x1 [microns [$box xMax]]
        set y1 [microns [$box yMax]]
        set on_edge [expr {$x0 <= $die_x0 + 1e-3 || $y0 <= $die_y0 + 1e-3 || $x1 >= $die_x1 - 1e-3 || $y1 >= $die_y1 - 1e-3}]
        set in_keepout [expr {$x1 > $keepout_x0 && $y1 > $keepout_y0}]
        if {!$on_edge || $in_keepout || [[$box getTechLayer] getName] ni $pin_layers} {
          lappend misplaced [$term getName]
        }
      }
    }
    if {$shapes == 0} {
      lappend misplaced [$term getName]
    }
  }
  check "signal pins" [expr {[llength $signals] > 0 && [llength $misplaced] == 0}] \
    "[llength $signals] pins on [join $pin_layers {, }] at the edge, [llength $misplaced] misplaced[first_items $misplaced]"

  # Supply pins on M9 only
  set supply_figures {}
  set supply_ok [expr {[dict size $supplies] == 2}]
  dict for {rail layers} $supplies {
    lappend supply_figures "[llength $layers] $rail on [join [lsort -unique $layers] { and }]"
    if {[lsort -unique $layers] ne "M9"} {
      set supply_ok 0
    }
  }
  check "supply pins" $supply_ok "[join $supply_figures {, }]"

  # Obstructions on M1 to M9, none in the keep-out
  set obstructed {}
  set intruding 0
  foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
    if {[microns [$box xMax]] > $keepout_x0 + 1e-3 && [microns [$box yMax]] > $keepout_y0 + 1e-3} {
      incr intruding
    }
  }
  set obstructed [lsort -unique $obstructed]
  set wanted [lmap number {1 2 3 4 5 6 7 8 9} { string cat M $number }]
  check obstructions [expr {[lsort $obstructed] eq [lsort $wanted] && $intruding == 0}] \
    "on [join $obstructed { }], $intruding in the keep-out from ($keepout_x0, $keepout_y0) um"

  # Read the three timing views, each as its own corner
  set corners {ss tt ff}
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $views/${design}_$corner.lib
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {$cell eq ""} {
      error "${design}_$corner.lib has no cell $design in a library ${design}_$corner"
    }
    # Leave out the buses, whose bits are listed as well
    set all [lmap pin [get_lib_pins -quiet ${design}_$corner/$design/*] { get_name $pin }]
    set names [lmap name $all {
      if {[string first "\[" $name] < 0 && [lsearch -glob $all "$name\\\[*"] >= 0} continue
      set name
    }]
    set missing [lmap name $signals { if {$name in $names} continue; set name }]
    set extra [lmap name $names { if {$name in $signals} continue; set name }]
    check "timing view $corner" [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
      "[llength $names] pins, [llength $missing] missing and [llength $extra] not in the abstract[first_items [concat $missing $extra]]"
  }

  # Time an instance of the block through its arcs at each corner. The clock is
  # propagated, since the arcs count from the block's own clock tree
  set top $::env(VIEWS_WORK)/views_top.v
  set handle [open $top w]
  puts $handle "module views_top (clk, commit_ready, commit_valid);"
  puts $handle "  input clk, commit_ready;"
  puts $handle "  output commit_valid;"
  puts $handle "  $design u_slice (.clk(clk), .commit_ready(commit_ready), .commit_valid(commit_valid));"
  puts $handle "endmodule"
  close $handle
  read_verilog $top
  link_design views_top
  set period $::env(VIEWS_PERIOD)
  create_clock -name clk -period $period [get_ports clk]
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock clk [get_ports commit_ready]
  set_output_delay 0 -clock clk [get_ports commit_valid]
  set outputs {}
  # Take each slack at once, since the next search frees the path found before
  proc slack_to {pin corner side} {
    set path [find_timing_paths -to $pin -corner $corner -path_delay $side]
    if {$path eq ""} {
      error "no $side path to [get_full_name $pin] at $corner"
    }
    return [get_property $path slack]
  }
  foreach corner $corners {
    set output [expr {$period - [slack_to [get_ports commit_valid] $corner max]}]
    set early [slack_to [get_ports commit_valid] $corner min]
    set hold [expr {-[slack_to [get_pins u_slice/commit_ready] $corner min]}]
    lappend outputs $output
    puts [format "       %-24s clk to commit_valid %.1f to %.1f ps, commit_ready hold %.1f ps" \
      "timing $corner" $early $output $hold]
  }
  lassign $outputs slow typical fast
  check "corner order" [expr {$fast < $typical && $typical < $slow}] \
    [format "clk to commit_valid %.1f ps at FF, %.1f at TT, %.1f at SS" $fast $typical $slow]
} error]} {
  puts "FAIL   check_abstract: $error"
  exit 1
}

if {[llength $failures] > 0} {
  puts "check_abstract: FAIL [join $failures {, }]"
  exit 1
}
puts "check_abstract: PASS"
