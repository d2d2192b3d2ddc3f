# DESIGN
source [file join [file dirname [info script]] flat_design.tcl]
source [file join [file dirname [info script]] .. flow lib scan_enable.tcl]

# CLOCKS
# Before a level has its tree, the port drives every register of that level, and a
# propagated clock would be timed through that one net. Clocks then stay ideal.
set fanout_top [llength [get_pins -of_objects [get_nets clk]]]
set fanout_tile [llength [get_pins -of_objects [get_nets [get_full_name [lindex $tiles 0]]/clk]]]
set propagated [expr {$fanout_top <= 64 && $fanout_tile <= 64}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# SHIFT MODE GATES
# The scan enable's constant goes on the scan flops, and the port keeps no path of its own.
if {$::env(FLAT_MODE) eq "shift"} {
  hold_scan_enable_at_flops scan_en
  set_false_path -from [get_ports scan_en]
}

# RESULTS
set out [open $::env(FLAT_OUT) w]
puts $out "clocks\t[expr {$propagated ? "propagated" : "ideal"}]\t$fanout_top\t$fanout_tile"
foreach {side name} {max setup min hold} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [llength [find_timing_paths -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max -1e-6]]
  puts $out [format "all\t%s\t%.2f\t%.2f\t%d" $name $worst $total $failing]
  foreach end [find_timing_paths -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
    puts $out [format "worst\t%s\t%.2f\t%s\t%s" $name [sta::time_sta_ui [$end slack]] \
      [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
  }
}

# PATHS ACROSS THE TILE EDGE AND ALONG THE SPINE
set tile_registers {}
set spine_registers {}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  if {[string match u_tile_*/* $name]} {
    lappend tile_registers $register
  } elseif {[string match u_spine_* $name]} {
    lappend spine_registers $register
  }
}
puts $out "registers\t[llength $tile_registers]\t[llength $spine_registers]"

proc group_slack {out group from to side name} {
  set ends [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts $out "$group\t$name\tnone"
    return
  }
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [$end slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  set worst [lindex $ends 0]
  set start [get_full_name [[[$worst path] start_path] pin]]
  puts $out [format "%s\t%s\t%.2f\t%.2f\t%d\t%d\t%s\t%s" $group $name [sta::time_sta_ui [$worst slack]] \
    [sta::time_sta_ui $total] $failing [llength $ends] $start [get_full_name [$worst pin]]]
}

foreach {side name} {max setup min hold} {
  group_slack $out tile_to_spine $tile_registers $spine_registers $side $name
  group_slack $out spine_to_spine $spine_registers $spine_registers $side $name
  group_slack $out spine_to_tile $spine_registers $tile_registers $side $name
}
puts $out "end"
close $out
