set stage_input [file join $::env(RESULTS_DIR) 5_route.odb]
set constraints $::env(SHIFT_SDC_FILE)
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
read_constraints_behind_tree
hold_clock_network
set reports $::env(REPORTS_DIR)
set spef [file join $::env(RESULTS_DIR) 5_shift.spef]
set stage 5_shift
set refill 0

# SHIFT MODE HOLD
# The other stages time the functional mode. In shift, the AXI registers take
# clk through the mux's test input, and the functional ports are timed
# against the core clock, so some of their hold checks exist only here. They
# are repaired on the routed wires before the fill, keeping to LVT.
lassign [time_routed] setup hold
puts [format "shift: before, setup %.1f ps, hold %.1f ps" $setup $hold]
if {$hold < 5} {
  set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
  set before [cell_snapshot]
  global_route -start_incremental
  set_dont_use $slvt_cells
  repair_timing -hold -hold_margin 10
  unset_dont_use $slvt_cells
  route_changes $before {}
  lassign [time_routed] setup hold
  puts [format "shift: after, setup %.1f ps, hold %.1f ps" $setup $hold]
}
file delete $spef

save_stage 5_shift
