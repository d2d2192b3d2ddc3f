source [file join [file dirname [info script]] .. flow lib scan_enable.tcl]

# DESIGN
# The top is timed flat, each tile's netlist and parasitics linked in under its instance
# by the loader of the flat timing check.
set level $::env(PATHS_LEVEL)
set mode $::env(PATHS_MODE)
set sta_recovery_removal_checks_enabled 1
if {$level eq "kse_top"} {
  source [file join [file dirname [info script]] flat_design.tcl]
} elseif {$level eq "kse_tile"} {
  foreach lib $::env(PATHS_LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $::env(PATHS_NETLIST)
  link_design kse_tile
  read_spef $::env(PATHS_SPEF)
} else {
  error "unknown level $level"
}
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# CLASSES
# A path's class follows from the instance names of its start and end points. The first
# rule that matches wins.
proc kse_top_class {start end role} {
  set start_cell [pin_instance $start]
  set end_cell [pin_instance $end]
  if {$role in {recovery removal}} { return recovery_removal }
  if {[string match ICG* [pin_master $end]]} { return clock_gating }
  if {[string match fakeram* [pin_master $end]]} { return sram_in }
  if {[string match fakeram* [pin_master $start]]} { return sram_out }
  if {[regexp {^(u_tile_\d+)/} $start_cell -> start_tile] && [string match $start_tile/* $end_cell]} {
    return inside_tile
  }
  if {[string match u_tile_*/* $start_cell] && [string match u_spine_* $end_cell]} { return tile_to_spine }
  if {[string match u_spine_* $start_cell] && [string match u_tile_*/* $end_cell]} { return spine_to_tile }
  if {[string match u_tile_*/* $start_cell] || [string match u_tile_*/* $end_cell]} { return tile_edge_other }
  if {[string match u_sram_* $end_cell]} { return sram_in }
  if {[string match u_sram_* $start_cell]} { return sram_out }
  if {[string match *_rst_n $start] || [string match rst_* $start_cell] || [regexp {(^|\.)rst(_\w+)?_q} $end_cell]} {
    return resets
  }
  if {[regexp {^u_spine_\d+\.sum_[xyz]_q} $end_cell]} { return group_adder }
  if {[regexp {^u_force_out\.(round|mul|low|high|rec)_} $end_cell]} { return group_adder }
  if {[string match u_force_out.* $start_cell] || [string match u_force_out.* $end_cell]
      || [string match force_* $start] || [string match force_* $end]} {
    return force_out
  }
  if {[string match u_spine_* $start_cell] && [string match u_spine_* $end_cell]} { return spine_to_spine }
  if {[string match particle_* $start] || [string match particle_* $end]
      || [string match u_particle_in.* $start_cell] || [string match u_particle_in.* $end_cell]} {
    return particle_port
  }
  if {[string match s_axi_* $start] || [string match s_axi_* $end] || $end eq "axi_phase"
      || [string match u_axi_slave.* $start_cell] || [string match u_axi_slave.* $end_cell]} {
    return axi
  }
  if {[regexp {^(u_regs|u_sequencer|u_turnaround|u_sync|u_clock)} $start_cell]
      || [regexp {^(u_regs|u_sequencer|u_turnaround|u_sync|u_clock)} $end_cell]} {
    return control
  }
  if {[string match scan_* $start] || [string match scan_* $end]} { return scan_ports }
  return other
}

proc kse_tile_class {start end role} {
  set end_cell [pin_instance $end]
  if {$role in {recovery removal}} { return recovery_removal }
  if {[string match ICG* [pin_master $end]]} { return clock_gating }
  if {$end eq $end_cell && [string match result_* $end]} { return tile_sum_output }
  if {$end eq $end_cell && [string match scan_* $end]} { return scan_ports }
  if {$start eq [pin_instance $start]} { return broadcast_input }
  if {[regexp {\.(re|im)_acc_q} $end_cell]} { return accumulate_loop }
  if {[regexp {_product_(sum|carry)_q} $end_cell]} { return products }
  if {[regexp {(\.difference_q|\.term_[xyz]_q|^result_[xyz]_q)} $end_cell]} { return pass_two_sum }
  if {[regexp {\.(re|im)_factor_q|\.k[xyz]_q} $end_cell]} { return load_bus }
  if {[string match *.u_sincos.* $end_cell]} { return sin_cos }
  if {[string match *.u_phase.* $end_cell]} { return phase }
  return word_pipeline
}

# A pin's instance name, or the port's own name. Ports are the only names without a slash.
proc pin_instance {name} {
  set cut [string last / $name]
  if {$cut < 0} { return $name }
  return [string range $name 0 $cut-1]
}

proc pin_master {name} {
  set cut [string last / $name]
  if {$cut < 0} { return "" }
  return [get_property [get_cells [string range $name 0 $cut-1]] ref_name]
}

# REGISTERS
# Registers whose clock pin sees no rising edge have no timed paths at all.
proc unclocked_registers {} {
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match *INF* [get_property $pin arrival_max_rise]]} {
      incr count
    }
  }
  return $count
}
set registers [llength [all_registers -edge_triggered -clock_pins]]
set unclocked [unclocked_registers]

# SHIFT MODE GATES
# scan_en drives nothing but the scan flops' SE pins and the gates' own, so its
# constant goes on the scan flops.
set freed $unclocked
if {$mode eq "shift"} {
  hold_scan_enable_at_flops scan_en
  set freed [unclocked_registers]
}

# PATHS
# A later arrival query frees the path ends that find_timing_paths returns, so nothing
# below asks for one until they have been written out.
# One path for each endpoint, all of them, worst first, so that each class is complete.
set side $::env(PATHS_SIDE)
set keep $::env(PATHS_KEEP)
set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
  error "no $side paths"
}

set out [open $::env(PATHS_OUT).tsv w]
puts $out [join [list session $level $mode $::env(PATHS_CORNER) $side [llength $ends] \
  $registers $unclocked $freed] "\t"]
set classes {}
set failing {}
set negative {}
set kept {}
set worst_ends {}
set end_classes {}
foreach end $ends {
  set path [$end path]
  set start [get_full_name [[$path start_path] pin]]
  set finish [get_full_name [$end pin]]
  set role [$end check_role]
  set class [${level}_class $start $finish $role]
  lappend end_classes $class
  set slack [sta::time_sta_ui [$end slack]]
  dict incr classes $class
  set rank [dict get $classes $class]
  if {$rank <= $keep} {
    lappend kept $end
    puts $out [format "end\t%s\t%d\t%.2f\t%s\t%s\t%s" $class $rank $slack $role $start $finish]
    if {$rank == 1} {
      lappend worst_ends $end
    }
  }
  if {$slack < 0} {
    dict incr failing $class
    dict lappend negative $class $slack
  }
}
dict for {class count} $classes {
  set fail_count [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
  set total [expr {[dict exists $negative $class] ? [tcl::mathop::+ {*}[dict get $negative $class]] : 0.0}]
  puts $out [format "class\t%s\t%d\t%d\t%.2f" $class $count $fail_count $total]
}

# NEGATIVE SLACK BINS
# Failing endpoints of each class by how far they fail, in 50 ps steps, the last bin open.
dict for {class slacks} $negative {
  set bins {0 0 0 0}
  foreach slack $slacks {
    set bin [expr {min(int(-$slack / 50.0), 3)}]
    lset bins $bin [expr {[lindex $bins $bin] + 1}]
  }
  puts $out [join [list bins $class {*}$bins] "\t"]
}

# SLVT CELLS
# Each SLVT cell gets the class of the worst endpoint path whose data part runs through
# one of its outputs, or none, and the worst setup slack on its outputs. A path's pins run
# from its end back through the clock tree, so the walk stops at its start point.
if {$side eq "max" && $mode eq "func"} {
  set slvt_cells {}
  set slvt_outputs [dict create]
  foreach cell [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL"] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} continue
    set name [get_full_name $cell]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    lappend slvt_cells [list $name [get_property $cell ref_name] $outputs]
    foreach pin $outputs {
      dict set slvt_outputs $pin $name
    }
  }
  set slvt_class [dict create]
  foreach end $ends class $end_classes {
    set path [$end path]
    set start [[$path start_path] pin]
    foreach pin [$path pins] {
      if {[dict exists $slvt_outputs $pin]} {
        set name [dict get $slvt_outputs $pin]
        if {![dict exists $slvt_class $name]} {
          dict set slvt_class $name $class
        }
      }
      if {$pin eq $start} break
    }
  }
}

# PATH DETAIL
# The kept paths point by point for the cell and wire shares, and the worst of each class
# in the usual report for its excerpt.
proc write_ends {file ends args} {
  sta::parse_report_path_options write_ends args full 1
  sta::redirect_file_begin $file
  sta::report_path_ends $ends
  sta::redirect_file_end
}
write_ends $::env(PATHS_OUT).json $kept -format json -digits 3
write_ends $::env(PATHS_OUT).rpt $worst_ends -format full -fields {input_pins} -digits 1
# The same paths with their clock paths stage by stage, to set beside sign-off's reports.
write_ends $::env(PATHS_OUT).clock.rpt $worst_ends -format full_clock_expanded -fields {input_pins} -digits 1

if {$side eq "max" && $mode eq "func"} {
  foreach entry $slvt_cells {
    lassign $entry name master outputs
    set worst ""
    foreach pin $outputs {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    set class [expr {[dict exists $slvt_class $name] ? [dict get $slvt_class $name] : "none"}]
    puts $out [format "slvt\t%s\t%s\t%s\t%s" $name $master [expr {$worst eq "" ? "none" : [format %.2f $worst]}] $class]
  }
}
puts $out "end"
close $out
