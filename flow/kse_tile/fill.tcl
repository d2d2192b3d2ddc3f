set ::clock_tree_built 1
set stage_input [file join $::env(RESULTS_DIR) 5_route.odb]
source [file join [file dirname [info script]] setup.tcl]
set reports $::env(REPORTS_DIR)

# FILL
filler_placement $fillers
global_connect

check_cell_placement [file join $reports 6_fill.placement.txt]
check_supply_pins

save_stage 6_fill
read_extraction 6_fill
report_stage 6_fill
report_clock_tree 6_fill
report_routing 6_fill
