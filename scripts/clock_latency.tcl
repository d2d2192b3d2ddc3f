# DESIGN
foreach lef $::env(CLOCK_LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)

# CONSTRAINTS
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# In shift the clock gates' test enable is held at 1, and the timer then passes no edge
# through them. Their tree is the one of function, so the enable is freed here.
if {[llength [get_ports -quiet scan_en]]} {
  unset_case_analysis [get_ports scan_en]
}

# A tile's clock pin sees the slew of the top's tree in place of a boundary driver.
if {$::env(CLOCK_INPUT_SLEW) ne ""} {
  set_input_transition $::env(CLOCK_INPUT_SLEW) [get_ports clk]
}

# PARASITICS
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
  source $::env(CLOCK_RC_FILE)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The timing graph is built by the first full update; a property read ahead of it crashes.
worst_slack -max

# SINKS
# Latencies are counted from the clk port, so the boundary driver's own delay is left out.
# Clock gates and the divider are part of the tree, not sinks.
set out [open $::env(CLOCK_OUT) w]
puts $out "parasitics\t$parasitics"
set port [sta::get_port_pin [get_ports clk]]
set origin [get_property $port arrival_max_rise]
set origin_early [get_property $port arrival_min_rise]
puts $out "origin\t$origin_early\t$origin"

proc drives_clock {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# A register that makes a generated clock (the divider) is part of that clock's tree.
set dividers {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach source [get_property $clock sources] {
      foreach cell [get_fanin -to $source -flat -only_cells] {
        dict set dividers [get_full_name $cell] 1
      }
    }
  }
}

set sinks 0
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set master [get_property $inst ref_name]
  if {[drives_clock $inst]} {
    continue
  }
  if {[dict exists $dividers [get_full_name $inst]]} {
    puts $out "divider\t[get_full_name $pin]"
    continue
  }
  if {$master eq "kse_tile"} {
    set kind tile
  } elseif {[string match fakeram* $master]} {
    set kind macro
  } else {
    set kind flop
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![llength $clocks] || $early eq "" || $late eq ""} {
    puts $out "unclocked\t$kind\t[get_full_name $pin]"
    continue
  }
  puts $out [format "sink\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $kind [get_full_name $pin] [join $clocks ,] \
    [expr {$early - $origin_early}] [expr {$late - $origin}] [get_property $pin slew_max]]
  incr sinks
}
puts $out "sinks\t$sinks"

# SLEW LIMITS
# The limits are read back as the timer holds them, so a line that it did not take
# leaves no limit.
set written [file rootname $::env(CLOCK_OUT)]_session.sdc
write_sdc $written
set handle [open $written]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^set_max_transition\s.*-clock_path} $line]} {
    continue
  }
  if {![regexp {\s([0-9][0-9.eE+-]*)\s+\[get_clocks \{?([^]\}]+)\}?\]$} $line -> value names]} {
    puts $out "slew_limit_unread\t$line"
    continue
  }
  foreach name $names {
    puts $out "slew_limit\t$name\t$value"
  }
}
close $handle
foreach clock [all_clocks] {
  puts $out "clock\t[get_name $clock]"
}

# CLOCK NETWORK
# A walk from every clock source through the nets and through every cell that is no
# register or macro, joined with the timer's own clock network and the register clock pins.
set leaves [dict create]
foreach cell [all_registers -cells] {
  dict set leaves [get_full_name $cell] 1
}
set cells [get_cells *]
foreach cell $cells {
  if {[regexp {^(kse_tile|fakeram)} [get_property $cell ref_name]]} {
    dict set leaves [get_full_name $cell] 1
  }
}

proc walk {starts forward} {
  set seen [dict create]
  set queue $starts
  while {[llength $queue]} {
    set pin [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name $pin
    set output [expr {[get_property $pin direction] eq "output"}]
    if {$output == $forward} {
      set filter [expr {$forward ? "direction != output" : "direction == output"}]
      lappend queue {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter $filter]
    } else {
      set inst [get_cells -of_objects $pin]
      if {![dict exists $::leaves [get_full_name $inst]]} {
        set filter [expr {$forward ? "direction == output" : "direction != output"}]
        lappend queue {*}[get_pins -of_objects $inst -filter $filter]
      }
    }
  }
  return $seen
}

set network [dict create]
set found [dict create]
proc visit {pins how} {
  dict for {name pin} $pins {
    dict set ::network $name $pin
    dict set ::found $name $how 1
  }
}

# The port of a clock has no net of its own in the timer, so its loads are found in the
# database.
set ports {}
set starts {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[llength [get_ports -quiet $name]]} {
      lappend ports $name
      visit [dict create $name $source] walk
      set net [[[ord::get_db_block] findBTerm $name] getNet]
      lappend starts {*}[get_pins -of_objects [get_nets [$net getName]]]
    } else {
      lappend starts $source
    }
  }
}
visit [walk $starts 1] walk

# The divider's output reaches the clock mux as data in shift, where no generated clock
# starts at the mux, so its path is found from both ends and read in both modes.
set divider_cells {}
foreach cell [get_cells -quiet u_clock_div.*] {
  if {[dict exists $leaves [get_full_name $cell]]} {
    lappend divider_cells $cell
  }
}
set divider_names [lmap cell $divider_cells {get_full_name $cell}]
set mux_outputs [get_pins -quiet -of_objects [get_cells -quiet u_clock_mux.*] -filter "direction == output"]
puts $out "divider_cells\t[llength $divider_cells]"
puts $out "mux_outputs\t[llength $mux_outputs]"
if {[llength $divider_cells] && [llength $mux_outputs]} {
  set toward_mux [walk $mux_outputs 0]
  set divider_outputs [get_pins -of_objects $divider_cells -filter "direction == output"]
  set path [dict filter [walk $divider_outputs 1] script {name pin} {dict exists $toward_mux $name}]
  visit $path divider
}

foreach cell $cells {
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin]} {
      visit [dict create [get_full_name $pin] $pin] timer
    }
  }
}
set register_pins [all_registers -clock_pins]
foreach pin $register_pins {
  visit [dict create [get_full_name $pin] $pin] register
}

# CLOCK TREE SLEW
# Every pin of the network with its kind, its clocks and the larger of its rise and fall
# slews. A pin whose slew can not be read is written with an empty value.
dict for {name pin} $network {
  set how [join [dict keys [dict get $found $name]] ,]
  if {$name in $ports} {
    set kind port
  } else {
    set inst [get_cells -of_objects $pin]
    set inst_name [get_full_name $inst]
    set master [get_property $inst ref_name]
    if {$master eq "kse_tile"} {
      set kind tile
    } elseif {[string match fakeram* $master]} {
      set kind macro
    } elseif {[string match u_clock_mux.* $inst_name]} {
      set kind mux
    } elseif {$inst_name in $divider_names || [dict exists $found $name divider]} {
      set kind divider
    } elseif {[dict exists $leaves $inst_name]} {
      set kind register
    } elseif {[string match ICG* $master]} {
      set kind gate
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set kind buffer
    } elseif {[string match INV* $master]} {
      set kind inverter
    } else {
      set kind other
    }
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || [string is double -strict $slew] && ($slew <= 0 || $slew >= 1e20)} {
    set slew ""
  }
  set clocks [join [lmap clock [get_property $pin clocks] {get_name $clock}] ,]
  puts $out "pin\t$kind\t$name\t$how\t$clocks\t$slew"
}
puts $out "network_pins\t[dict size $network]"
puts $out "registers\t[llength $register_pins]"
puts $out "end"
close $out
