# Layout picture

# Usage: QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/layout_image.tcl
# with DEF, IMAGE (a PNG to write), FLOW_CONFIG and PLATFORM_DIR in the
# environment. With HEAT_MAP=1 the picture shows the estimated routing
# congestion of a placed layout.

foreach name {DEF IMAGE FLOW_CONFIG PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "layout_image: $name is not set"
    exit 2
  }
}
if {![file readable $::env(DEF)]} {
  puts "layout_image: cannot read $::env(DEF)"
  exit 2
}

# Read the macros from the flow settings
source [file join [file dirname [info script]] flow_settings.tcl]
set settings [read_flow_settings layout_image $::env(FLOW_CONFIG) {MACRO_NAMES}]
set macros [dict get $settings MACRO_NAMES]

# Load the layout
read_layout $::env(PLATFORM_DIR) $macros $::env(DEF)

# Hide the power grid, which would cover the cells, and the fill
set options {}
foreach layer {M8 M9 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option [list {Instances/Physical/Fill cell} false]

# Show the routing demand that the placement implies (RUDY), which OpenROAD
# estimates from the nets' bounding boxes. The router's own congestion report
# can only be drawn in a window, and a global route here takes too long.
if {[info exists ::env(HEAT_MAP)] && $::env(HEAT_MAP)} {
  lappend options -display_option {{Heat Maps/Estimated Congestion (RUDY)} true}
}

# Write the picture at 1600 pixels across, or at IMAGE_PIXELS
set pixels [expr {[info exists ::env(IMAGE_PIXELS)] ? $::env(IMAGE_PIXELS) : 1600}]
set width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
file delete $::env(IMAGE)
save_image -resolution [expr {$width / double($pixels)}] {*}$options $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  puts "layout_image: no picture was written"
  exit 1
}
puts "Layout picture: $::env(IMAGE)"
