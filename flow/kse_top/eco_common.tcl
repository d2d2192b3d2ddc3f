# PARASITICS
# The kit has one set of extraction rules, so both corners read the same file;
# each corner's timing comes from its libraries.
proc time_routed {} {
  extract_routed $::spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::spef
  }
  list [worst_slack -max] [worst_slack -min]
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# ECO ROUTING
# New and resized cells are legalized while every other cell is locked. Nets at
# those cells, and the nets given, lose their wires and are routed again, and
# the fill goes back in where the stage has fill. The caller sets ::stage and
# ::refill.
proc route_changes {before extra_nets} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $before $name] 1]
    }
  }

  set touched [dict create]
  foreach net $extra_nets {
    dict set touched [$net getName] $net
  }
  foreach inst $changed {
    foreach net [signal_nets $inst] {
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  global_route -end_incremental
  detailed_route -output_drc [file join $::reports $::stage.drc.rpt] \
    -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  if {$::refill} {
    filler_placement $::fillers
    global_connect
  }
  puts "eco: routed [llength $changed] new or resized cells and [dict size $touched] nets again"
}

proc cell_snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  return $before
}

# THRESHOLDS
# The share of SLVT cells among the standard cells, fill, decap and taps left out.
proc slvt_share {} {
  set slvt 0
  set counted 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      continue
    }
    incr counted
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  expr {100.0 * $slvt / $counted}
}

# Each SLVT cell off the clock network takes its LVT twin while the worst
# setup slack at its output stays above the margin, in ps; returns the count.
proc recover_lvt {margin} {
  set clock_cells [dict create]
  foreach net [clock_network_nets] {
    foreach iterm [$net getITerms] {
      dict set clock_cells [[$iterm getInst] getName] 1
    }
  }
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $clock_cells $name]} {
      continue
    }
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    if {![llength $outputs]} {
      continue
    }
    set slack [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]
    if {$slack > $margin} {
      lappend candidates [list $slack $name [regsub {_SL$} $master _L] $outputs]
    }
  }
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack name twin outputs
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    replace_cell $cell $twin
    set slack [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]
    if {$slack < $margin} {
      replace_cell $cell $master
    } else {
      incr swapped
    }
  }
  return $swapped
}
