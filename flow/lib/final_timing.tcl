source [file join [file dirname [info script]] common.tcl]

set level $::env(TIMING_LEVEL)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set label "$level $mode $corner"
file delete $::env(TIMING_TABLE)

# DESIGN AND PARASITICS
# One corner a session, as sign-off times them. LIB_FILES holds that corner's libraries.
unset -nocomplain ::env(CORNERS)
read_stage [file join $::env(RESULTS_DIR) 6_final.odb]
read_spef $::env(TIMING_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
if {$mode eq "shift"} {
  hold_scan_enable_at_flops scan_en
}
set_cmd_units -time ps -capacitance fF
check_clocked_registers $label
set registers [llength [all_registers -edge_triggered -clock_pins]]

# SLACK
# The worst slack of the design and of its ports, and the endpoints that are timed
proc worst_at_ends {side} {
  set pins [dict create]
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [$end pin]
    dict set pins [get_full_name $pin] 1
    set slack [get_property $end slack]
    if {[$pin is_top_level_port] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {![dict size $pins] || $worst eq ""} {
    error "timing: $::label: no timed $side path, or none at a port"
  }
  list [dict size $pins] $worst
}
set setup [worst_slack -max]
set hold [worst_slack -min]
lassign [worst_at_ends max] endpoints output_setup
lassign [worst_at_ends min] - output_hold
report_checks -path_delay max -group_path_count 1 -sort_by_slack -format full_clock_expanded -fields {slew cap} -digits 2
report_checks -path_delay min -group_path_count 1 -sort_by_slack -format full_clock_expanded -fields {slew cap} -digits 2

# LIMIT ROWS
# The rows of one limit, worst slack first, as {pin limit value slack}.
proc limit_rows {kind count} {
  sta::with_output_to_variable text {
    report_check_types -$kind -max_count $count -digits 6 -no_line_splits
  }
  set rows {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> pin limit value slack]} {
      lappend rows [list $pin $limit $value $slack]
    } elseif {[regexp {\d} $line]} {
      error "timing: unread line of the $kind report: $line"
    }
  }
  if {![llength $rows]} {
    error "timing: the $kind report has no rows"
  }
  return $rows
}

# HELD SCAN ENABLE
# Sign-off reads slew and capacitance on the scan enable net, which case analysis holds
# in either mode, and this timer leaves a held net out of its limit reports. The
# constant goes before the limits are read; the slacks above keep it.
if {$mode eq "shift"} {
  unset_case_analysis [scan_flop_enables]
} else {
  unset_case_analysis [get_ports scan_en]
}

# SLEW
# The router's timer holds clock pins to the SDC's clock-path limit, while sign-off's
# timer reports every pin against the library's and the design's limits alone. The worst
# data pin gives the figure that sign-off reports, and the clock pins get a row of their own.
set clock_pins [lmap pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  get_full_name $pin
}]
foreach clock [all_clocks] {
  lappend clock_pins {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set is_clock [dict create]
foreach pin $clock_pins {
  dict set is_clock $pin 1
}
set data_slew ""
set clock_slew ""
foreach row [limit_rows max_slew [expr {[llength $clock_pins] + 1}]] {
  if {[dict exists $is_clock [lindex $row 0]]} {
    if {$clock_slew eq ""} {
      set clock_slew $row
    }
  } elseif {$data_slew eq ""} {
    set data_slew $row
  }
}
if {$data_slew eq "" || $clock_slew eq ""} {
  error "timing: $label: no data or no clock pin in the slew report"
}

# Register clock pins outside macros, the pins that sign-off's clock check reads at TT
set register_slew 0.0
set register_pin ""
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $register_slew} {
    set register_slew $slew
    set register_pin [get_full_name $pin]
  }
}
if {$register_pin eq ""} {
  error "timing: $label: no register clock pin"
}

# CAPACITANCE
set capacitance [lindex [limit_rows max_capacitance 1] 0]

# TABLE
set channel [open $::env(TIMING_TABLE).new w]
puts $channel [join {figure value unit pin limit} \t]
puts $channel [join [list level $level - - -] \t]
puts $channel [join [list mode $mode - - -] \t]
puts $channel [join [list corner $corner - - -] \t]
puts $channel [format "setup_wns\t%.3f\tps\t-\t-" $setup]
puts $channel [format "hold_wns\t%.3f\tps\t-\t-" $hold]
puts $channel [format "output_setup_wns\t%.3f\tps\t-\t-" $output_setup]
puts $channel [format "output_hold_wns\t%.3f\tps\t-\t-" $output_hold]
foreach {name row unit} [list slew $data_slew ps clock_slew $clock_slew ps capacitance $capacitance fF] {
  lassign $row pin limit value
  puts $channel [format "%s\t%.3f\t%s\t%s\t%.3f" $name $value $unit $pin $limit]
}
puts $channel [format "register_clock_slew\t%.3f\tps\t%s\t-" $register_slew $register_pin]
puts $channel "registers\t$registers\t-\t-\t-"
puts $channel "unclocked_registers\t0\t-\t-\t-"
puts $channel "endpoints\t$endpoints\t-\t-\t-"
puts $channel end
close $channel
file rename -force $::env(TIMING_TABLE).new $::env(TIMING_TABLE)
puts [format "timing: %s: setup %.1f ps, hold %.1f ps, slew %.1f ps at %s, capacitance %.2f fF at %s" \
  $label $setup $hold [lindex $data_slew 2] [lindex $data_slew 0] [lindex $capacitance 2] [lindex $capacitance 0]]
