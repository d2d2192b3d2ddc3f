set stage_input [file join $::env(RESULTS_DIR) 6_edit.odb]
set constraints $::env(SHIFT_SDC_FILE)
source [file join [file dirname [info script]] common.tcl]
set spef [file join $::env(RESULTS_DIR) 6_shift.spef]
set stage 6_shift
set refill 1
file delete [file join $reports 6_shift.figures.txt]
set floorplan_tiles [tile_sites]
hold_clock_network

# SHIFT MODE HOLD
# The new chain links are repaired here under the shift constraints, with scan
# enable held at the flops, ahead of the functional rounds: hold at FF, buffers
# in LVT, the release's cells held and locked, as in those rounds.
proc shift_slacks {} {
  lassign [time_routed] setup hold
  set slacks {}
  foreach corner $::env(CORNERS) {
    lappend slacks [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
  }
  return $slacks
}
set slacks [shift_slacks]
puts [slack_line "eco: shift mode before" $slacks]
figure shift_before_slacks $slacks

set added 0
if {[tcl::mathfunc::min {*}[lmap index {1 3} {lindex $slacks $index}]] < 5} {
  remove_fillers
  set before [cell_snapshot]
  global_route -start_incremental
  set held_cells {}
  foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]] && ![$inst isBlock] && ![$inst isDoNotTouch] && ![is_fill $inst]} {
      lappend held_cells $inst
      $inst setDoNotTouch 1
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $slvt_cells
  repair_timing -hold -hold_margin 10 {*}[hold_repair_options] {*}[frozen_repair_options]
  unset_dont_use $slvt_cells
  foreach inst $held_cells {
    $inst setDoNotTouch 0
    $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 1]
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && ![is_fill $inst] && ![string match eco_* $name]} {
      $inst rename eco_$name
      incr added
    }
  }
  route_changes $before {}
  check_tile_sites $floorplan_tiles
  set slacks [shift_slacks]
}
puts [slack_line "eco: shift mode after" $slacks]
figure shift_after_slacks $slacks
figure shift_cells_added $added

# RESULTS
save_stage 6_shift
figure shift_seconds [expr {[clock seconds] - $started}]
