set stage_input [file join $::env(RESULTS_DIR) 6_shift.odb]
source [file join [file dirname [info script]] common.tcl]
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
set stage 6_final
set refill 1
file delete [file join $reports 6_final.figures.txt]
set slow_sdc $::env(ECO_SLOW_SDC)
set fast_sdc $::env(ECO_FAST_SDC)
set floorplan_tiles [tile_sites]
set start [cell_snapshot]
hold_clock_network

# TIMING BEFORE THE ROUNDS
lassign [time_routed] setup hold
set before_slacks [corner_slacks $slow_sdc $fast_sdc]
puts [slack_line "eco: before the rounds" $before_slacks]
figure before_slacks $before_slacks

# ECO ROUNDS
# The base stage's rounds: setup at SS with a margin, hold in LVT, tiles checked
# after each round. Setup is repaired on the slow corner's budgets and hold on the
# fast corner's. The cells of the release are held and locked, so that the repairs
# size and buffer only the new logic and no existing cell moves or changes.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set held_cells {}
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]] && ![$inst isBlock] && ![$inst isDoNotTouch] && ![is_fill $inst]} {
    lappend held_cells $inst
  }
}
proc round_slacks {} {
  lassign [corner_slacks $::slow_sdc $::fast_sdc] slow_setup slow_hold fast_setup fast_hold
  list [expr {min($slow_setup, $fast_setup)}] [expr {min($slow_hold, $fast_hold)}]
}
lassign [round_slacks] setup hold
set rounds 0
set rerouted [dict create]
while {($setup < 0 || $hold < 5) && $rounds < 3} {
  incr rounds
  remove_fillers
  set before [cell_snapshot]
  global_route -start_incremental
  foreach inst $held_cells {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  read_resolved_constraints $slow_sdc
  repair_timing -setup -skip_pin_swap -setup_margin 5 {*}[frozen_repair_options]
  read_resolved_constraints $fast_sdc
  set_dont_use $slvt_cells
  repair_timing -hold -hold_margin 10 {*}[hold_repair_options] {*}[frozen_repair_options]
  unset_dont_use $slvt_cells
  foreach inst $held_cells {
    $inst setDoNotTouch 0
    $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 1]
  }

  # The repairs' cells take the ECO's prefix, which the frozen check excepts.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && ![is_fill $inst] && ![string match eco_* $name]} {
      $inst rename eco_$name
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      foreach net [signal_nets $inst] {
        dict set rerouted [$net getName] 1
      }
    }
  }
  route_changes $before {}
  check_tile_sites $floorplan_tiles
  lassign [time_routed] setup hold
  lassign [round_slacks] setup hold
  puts [format "eco: round %d, setup %.1f ps, hold %.1f ps" $rounds $setup $hold]
}

# CHECKS
set channel [open [file join $::env(RESULTS_DIR) 6_base.places]]
set base_places [read $channel]
close $channel
set moved [check_unmoved $base_places]
check_tile_sites $floorplan_tiles
check_placement -verbose
check_clocked_registers func

# RESULTS
save_stage 6_final
write_verilog [file join $::env(RESULTS_DIR) 6_final.v]
lassign [time_routed] setup hold
set slacks [corner_slacks $slow_sdc $fast_sdc]
puts [slack_line "eco: after the rounds" $slacks]
report_stage 6_final
report_insertion [file join $reports 6_final.clock.txt]
drt::check_drc -output_file [file join $reports 6_final.drc.rpt]
set channel [open [file join $reports 6_final.drc.rpt]]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set channel [open [file join $reports 6_final.txt] a]
puts $channel [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $channel [format "hold_tns_ps %.1f" [total_negative_slack -min]]
puts $channel "router_violations $violations"
puts $channel "eco_rounds $rounds"
close $channel

# FIGURES
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fill $inst]} {
    continue
  }
  if {![dict exists $start $name]} {
    lappend added $name
  } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}

set new_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $base_places [$inst getName]]} {
    lappend new_flops $inst
  }
}
lassign [check_clock_edges $new_flops] clock_edge new_edge
figure after_slacks $slacks
figure rounds $rounds
figure cells_added [llength $added]
figure cells_resized [llength $resized]
figure cells_moved $moved
figure nets_rerouted [dict size $rerouted]
figure router_violations $violations
figure slvt_pct [format %.1f [slvt_share]]
figure added_cells [lsort $added]
figure resized_cells [lsort $resized]
figure final_seconds [expr {[clock seconds] - $started}]

# FROZEN FIGURES
# The edit's figures and the rounds' together, against the release's start.
set edit [dict create]
foreach stage_name {6_edit 6_shift} {
  set channel [open [file join $reports $stage_name.figures.txt]]
  foreach line [split [string trim [read $channel]] \n] {
    dict set edit [lindex [split $line \t] 0] [join [lrange [split $line \t] 1 end] \t]
  }
  close $channel
}
set repair_cells [expr {[dict get $edit shift_cells_added] + [llength $added]}]
set channel [open [file join $reports 6_final.frozen.txt] w]
puts $channel [format "%-24s %s" "cells added" "[expr {[dict get $edit cells_added] + $repair_cells}] ([dict get $edit registers_added] registers and [expr {[dict get $edit cells_added] - [dict get $edit registers_added]}] gates of the cones, [dict get $edit shift_cells_added] shift hold and [llength $added] round buffers)"]
puts $channel [format "%-24s %s" "cells removed" [dict get $edit cells_removed]]
puts $channel [format "%-24s %s" "cells moved" $moved]
puts $channel [format "%-24s %s" "cells resized" "[llength $resized], all new"]
puts $channel [format "%-24s %s" "nets rerouted" "[dict get $edit nets_rerouted] in the edit, [dict size $rerouted] in the rounds"]
puts $channel [format "%-24s %s" "endpoints moved" [dict get $edit endpoints_moved]]
puts $channel [format "%-24s %s" "router violations" $violations]
puts $channel [format "%-24s %s" "SLVT share" "[format %.1f [slvt_share]]%"]
puts $channel [format "%-24s %s" "clock edge" "[format %.1f $clock_edge] ps worst, [format %.1f $new_edge] ps at the new flops"]
puts $channel [format "%-24s %s" "run time" "[dict get $edit edit_seconds] s edit, [dict get $edit shift_seconds] s shift hold, [expr {[clock seconds] - $started}] s rounds"]
puts $channel ""
dict for {name value} $edit {
  if {[regexp {^(chain_|density_|leaf_|displacement_um)} $name]} {
    puts $channel [format "%-24s %s" $name $value]
  }
}
puts $channel ""
puts $channel [format "%-36s %9s %9s %9s %9s" "timing, ps" "setup SS" "hold SS" "setup FF" "hold FF"]
foreach {label values} [list "release" [dict get $edit release_slacks] \
  "edit, release references" [dict get $edit edit_slacks] "before the rounds, own references" $before_slacks \
  "after $rounds rounds" $slacks] {
  puts $channel [format "%-36s %9.1f %9.1f %9.1f %9.1f" $label {*}$values]
}
puts $channel ""
puts $channel [format "%-36s %9s %9s %9s %9s" "shift mode, ps" "setup SS" "hold SS" "setup FF" "hold FF"]
puts $channel [format "%-36s %9.1f %9.1f %9.1f %9.1f" "edit" {*}[dict get $edit shift_before_slacks]]
puts $channel [format "%-36s %9.1f %9.1f %9.1f %9.1f" "shift hold" {*}[dict get $edit shift_after_slacks]]
puts $channel ""
puts $channel "new cells: [dict get $edit new_cells] [lsort $added]"
puts $channel "removed cells: [dict get $edit removed_cells]"
close $channel

if {$violations} {
  error "eco: $violations router violations"
}
lassign $slacks slow_setup slow_hold fast_setup fast_hold
if {min($slow_setup, $fast_setup) < 0 || min($slow_hold, $fast_hold) < 0} {
  error [slack_line "eco: timing fails at the end" $slacks]
}
