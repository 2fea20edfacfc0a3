# Corner libraries

source [file join [file dirname [info script]] .. flow_settings.tcl]

# Return the Liberty files of one corner (SS, TT or FF): the cells of every
# threshold voltage that the flow uses, then the SRAM macros, failing where a
# group is missing
proc corner_libraries {script platform settings tag} {
  set libraries {}
  foreach vt [dict get $settings ASAP7_USE_VT] {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
      if {[llength $found] != 1} {
        puts "$script: expected one $group $vt $tag library in $platform, found [llength $found]"
        exit 2
      }
      lappend libraries {*}$found
    }
  }
  foreach macro [dict get $settings MACRO_NAMES] {
    set library $platform/lib/NLDM/$macro.lib
    if {![file readable $library]} {
      puts "$script: cannot read $library"
      exit 2
    }
    lappend libraries $library
  }
  return $libraries
}

# Return the LEF files of the technology, the cells and the macros
proc layout_lefs {script platform settings} {
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  lappend lefs {*}[lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]]
  foreach macro [dict get $settings MACRO_NAMES] {
    lappend lefs $platform/lef/$macro.lef
  }
  foreach lef $lefs {
    if {![file readable $lef]} {
      puts "$script: cannot read $lef"
      exit 2
    }
  }
  return $lefs
}

# Check that the named variables are set in the environment
proc require_environment {script names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "$script: $name is not set"
      exit 2
    }
  }
}

# Put a line naming the generator above the first line of a written file
proc stamp_file {path comment} {
  set handle [open $path]
  fconfigure $handle -translation binary
  set text [read $handle]
  close $handle
  set handle [open $path w]
  fconfigure $handle -translation binary
  puts -nonewline $handle "$comment\n$text"
  close $handle
}

# Return up to three of a list's items in parentheses, or nothing for an empty list
proc first_items {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return " ([join [lrange $items 0 2] {, }])"
}
