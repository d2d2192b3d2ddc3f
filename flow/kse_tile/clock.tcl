set stage_input [file join $::env(RESULTS_DIR) 3_place.odb]
source [file join [file dirname [info script]] setup.tcl]

# CLOCK TREE
# LVT buffers only; the plan leaves the tile's tree 200 ps of the insertion delay.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# PORT BUDGETS BEHIND THE TREE
# The budgets count from the mean arrival at the registers, which exists once the tree does.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

save_stage 4_cts
report_stage 4_cts
report_clock_skew -digits 1 > [file join $::env(REPORTS_DIR) 4_cts.skew.txt]
report_clock_latency -digits 1 > [file join $::env(REPORTS_DIR) 4_cts.latency.txt]
