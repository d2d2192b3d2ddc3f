# DESIGN
foreach lef $::env(CLOCK_LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)

# CONSTRAINTS
# Each limit on clock-path slew that the constraints set is recorded as it is read.
set slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::slew_limits [lindex [lsearch -all -inline -not -glob $args -*] 0]
  }
  sdc_set_max_transition {*}$args
}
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

# CLOCK TREE SLEW
# Every pin of the clock network: buffers, gates, the mux, the divider and the clock pins.
set limit [expr {[llength $slew_limits] ? [tcl::mathfunc::min {*}$slew_limits] : "none"}]
puts $out "slew_limit\t$limit"
set count 0
set over 0
set worst 0.0
set worst_pin ""
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    incr count
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "none" && $slew > $limit} {
      incr over
      puts $out [format "slew_over\t%s\t%.2f" [get_full_name $pin] $slew]
    }
  }
}
puts $out [format "slew\t%d\t%d\t%.2f\t%s" $count $over $worst $worst_pin]
puts $out "end"
close $out
