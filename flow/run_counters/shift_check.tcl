set stage_input [file join $::env(RESULTS_DIR) 6_final.odb]
set constraints $::env(SHIFT_SDC_FILE)
source [file join [file dirname [info script]] common.tcl]
set stage 6_final_shift
file delete [file join $reports 6_final_shift.figures.txt]

# SHIFT MODE
# The final layout in the shift mode, on the final parasitics, after the
# functional rounds that followed the shift repair.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) 6_final.spef]
}
set slacks {}
foreach corner $::env(CORNERS) {
  lappend slacks [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
}
puts [slack_line "eco: shift mode" $slacks]
figure shift_slacks $slacks
if {[tcl::mathfunc::min {*}$slacks] < 0} {
  error [slack_line "eco: shift mode fails" $slacks]
}
