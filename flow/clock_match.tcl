# Lite clock match

# Return the rising-edge arrival of a clock at a pin and corner, midway between
# early and late, or an empty string where the clock does not reach it
proc rise_arrival {pin corner clock} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc mean_arrival {pins corner clock} {
  set arrivals {}
  foreach pin $pins {
    set arrival [rise_arrival $pin $corner $clock]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "lite clock match: $clock reaches none of the registers"
  }
  return [mean $arrivals]
}

# Collect the clock pins of the lite registers and of the core registers apart from the
# macros, and the core registers' mean arrival at the slow corner, which the chain
# ahead of the lite clock mux does not change
proc lite_match_setup {} {
  set block_masters [dict create]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        dict set block_masters [$master getName] 1
      }
    }
  }
  set ::lite_pins [all_registers -rise_clock lite_clk_mux -clock_pins]
  set lite_names [dict create]
  foreach pin $::lite_pins {
    dict set lite_names [get_full_name $pin] 1
  }
  set core_pins {}
  foreach pin [all_registers -rise_clock clk -clock_pins] {
    if {![dict exists $lite_names [get_full_name $pin]]
        && ![dict exists $block_masters [get_property [get_property $pin instance] ref_name]]} {
      lappend core_pins $pin
    }
  }
  set ::core_mean [mean_arrival $core_pins slow clk]
  set ::core_count [llength $core_pins]
}

# Return how far the lite registers' mean clock arrival lies ahead of the core
# registers' at the slow corner, after the given parasitics command
proc lite_error {parasitics} {
  {*}$parasitics
  return [expr {$::core_mean - [mean_arrival $::lite_pins slow lite_clk_mux]}]
}

# Return the delay stages ahead of the mux's functional input, nearest the mux first
proc lite_delay_stages {} {
  set block [ord::get_db_block]
  set mux [$block findInst $::env(LITE_CLOCK_MUX)]
  if {$mux eq "NULL"} {
    error "lite clock match: no instance $::env(LITE_CLOCK_MUX)"
  }
  set stages {}
  set net [[$mux findITerm $::env(LITE_CLOCK_MUX_FUNCTIONAL)] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "lite_clock_delay*" [$driver getName]]} {
      return $stages
    }
    lappend stages $driver
    set net [[$driver findITerm A] getNet]
  }
}

# Trim the stages by their cells, one stage at a time from the mux back, to the
# smallest error, and return the error. Each stage may take any of the given masters
# that its own master maps to.
proc trim_stages {stages candidates parasitics} {
  set error [lite_error $parasitics]
  foreach stage $stages {
    set best_master [$stage getMaster]
    foreach master_name [{*}$candidates [$best_master getName]] {
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        error "lite clock match: no master $master_name"
      }
      $stage swapMaster $master
      set trial [lite_error $parasitics]
      if {abs($trial) < abs($error)} {
        set error $trial
        set best_master $master
      }
    }
    $stage swapMaster $best_master
  }
  return [lite_error $parasitics]
}
