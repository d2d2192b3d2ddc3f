set stage_input [file join $::env(RESULTS_DIR) 5_shift.odb]
source [file join [file dirname [info script]] setup.tcl]
read_constraints_behind_tree

# FILL
filler_placement $fillers
global_connect
check_placement -verbose

save_stage 6_fill
