proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# REGISTERS OF A TAP
# The clock pins reached from a net through buffers, inverters and clock
# gates, as {pin kind} pairs.
proc tap_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {$master eq "kse_tile"} {
        lappend found [list [pin_name $iterm] tile]
      } elseif {[string match SDFH* $master] || [string match fakeram* $master]} {
        lappend found [list [pin_name $iterm] register]
      }
    }
  }
  return $found
}

proc mean_arrival {registers tables} {
  set sum 0.0
  foreach entry $registers {
    lassign $entry name kind
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    if {$kind eq "tile"} {
      set arrival [expr {$arrival + [table_value [dict get $tables max] [get_property $pin slew_max_rise]]}]
    }
    set sum [expr {$sum + $arrival}]
  }
  expr {$sum / max([llength $registers], 1)}
}

# FREE LEAVES
# The nets reached from a net through buffers alone that clock flops.
proc free_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match SDFH* $master] && [lsearch -exact $leaves $net] < 0} {
        lappend leaves $net
      }
    }
  }
  return $leaves
}

# TAP BALANCE
# The latest tap sets the aim. Ahead of each other tap, delay buffers go in
# one at a time, each timed at once, while the tap is more than half a
# buffer's delay early.
proc balance_taps {taps cell} {
  set tables [tile_tree_tables]
  set registers {}
  set means {}
  dict for {tap inst} $taps {
    set output [[[ord::get_db_block] findInst [get_full_name $inst]] findITerm Y]
    dict set registers $tap [tap_registers [$output getNet]]
    dict set means $tap [mean_arrival [dict get $registers $tap] $tables]
  }
  set aim [tcl::mathfunc::max {*}[dict values $means]]
  set step 25.0
  dict for {tap inst} $taps {
    set mean [dict get $means $tap]
    while {$aim - $mean > 0.5 * $step} {
      insert_buffer -buffer_cell $cell -load_pins [get_pins [get_full_name $inst]/A] \
        -buffer_name clock_delay_$tap -net_name clock_delay_${tap}_net
      estimate_parasitics -placement
      set later [mean_arrival [dict get $registers $tap] $tables]
      set step [expr {max($later - $mean, 5.0)}]
      set mean $later
    }
    puts [format "clock: tap %s at %.1f ps over %d registers (aim %.1f)" $tap $mean \
      [llength [dict get $registers $tap]] $aim]
  }
}

# CLOCK NETS
# The root's own nets: the divider's output, its inverter into the mux and the mux's
# select, which the clock stage placed and which no repair may buffer.
proc clock_root_nets {} {
  set block [ord::get_db_block]
  set mux [$block findInst u_clock_mux.u_mux]
  set divider [$block findInst [get_full_name [get_cells -filter "ref_name =~ SDFH*" u_clock_div.div_q*]]]
  list [[$divider findITerm QN] getNet] [[$mux findITerm B1] getNet] [[$mux findITerm B2] getNet]
}

# Every net of the clock network, from the clock port and from the AXI clock
# buffer down through buffers, inverters, clock gates and the clock mux to the
# register pins.
proc clock_network_nets {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach net [clock_root_nets] {
    dict set found [$net getName] $net
  }
  set pending [list [[$block findBTerm clk] getNet] \
    [[[$block findInst u_clock_mux.u_buf] findITerm Y] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return [dict values $found]
}

# Keeps the repairs off the clock network: left free, electrical repair put
# slew buffers into the trunk, which the tap balance had not seen.
proc hold_clock_network {} {
  set count 0
  foreach net [clock_network_nets] {
    $net setDoNotTouch 1
    incr count
  }
  puts "clock: $count clock nets held"
}

proc free_clock_network {} {
  foreach net [clock_network_nets] {
    $net setDoNotTouch 0
  }
}
