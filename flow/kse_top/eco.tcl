set stage_input [file join $::env(RESULTS_DIR) 6_fill.odb]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
read_constraints_behind_tree
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
set stage 6_final
set refill 1
hold_clock_network

# TAP BALANCE ON EXTRACTED WIRES
# The taps were balanced on estimated wires. Routed, the trunk's wires on the
# upper layers are faster than estimated and the taps drift apart, so each
# tap that is early by more than half a delay buffer gets more of them, the
# number from the delay of one (about 25 ps at the slow corner), and the
# changed nets are routed again.
set taps [dict create]
foreach cell [get_cells clock_tap_*] {
  dict set taps [get_full_name $cell] $cell
}
lassign [time_routed] setup hold
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup $hold]
for {set pass 0} {$pass < 2} {incr pass} {
  remove_fillers
  set before [cell_snapshot]
  global_route -start_incremental
  free_clock_network
  set added [pad_taps $taps BUFx4_ASAP7_75t_L 25.0]
  hold_clock_network
  if {![llength $added]} {
    global_route -end_incremental
    filler_placement $fillers
    global_connect
    break
  }
  route_changes $before {}
  lassign [time_routed] setup hold
  puts [format "eco: tap balance %d added %d buffers, setup %.1f ps, hold %.1f ps" $pass [llength $added] $setup $hold]
}

# ECO ROUNDS
# A round repairs setup and hold on the extracted wires; hold repair keeps to
# LVT. Sign-off's own extraction read hold at input ports up to 7 ps worse
# than this one, so hold is repaired to 10 ps and a round is run while less
# than 5 ps is left.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set rounds 0
while {($setup < 0 || $hold < 5) && $rounds < 3} {
  incr rounds
  remove_fillers
  set before [cell_snapshot]
  global_route -start_incremental
  repair_timing -setup -skip_pin_swap -setup_margin 5
  set_dont_use $slvt_cells
  repair_timing -hold -hold_margin 10
  unset_dont_use $slvt_cells
  route_changes $before {}
  lassign [time_routed] setup hold
  puts [format "eco: round %d, setup %.1f ps, hold %.1f ps" $rounds $setup $hold]
}
check_placement -verbose

# RESULTS
save_stage 6_final
write_verilog [file join $::env(RESULTS_DIR) 6_final.v]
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
