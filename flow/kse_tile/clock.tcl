set stage_input [file join $::env(RESULTS_DIR) 3_place.odb]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

# CLOCK TREE
# SLVT buffers, freed for the tree alone: they take about 20 ps off the insertion delay of
# an LVT tree (145 to 150 ps against 160 to 170 at SS), of which the plan leaves the tile
# 200 ps beside the top's trunk of 250 ps. Their 160 cells leave the SLVT share near 2%.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set clock_root BUFx12f_ASAP7_75t_SL
unset_dont_use [concat $clock_buffers $clock_root]

# CHAIN ORDER
restitch_tile_chains_by_leaf
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers
set_dont_use [concat $clock_buffers $clock_root]

# PORT BUDGETS BEHIND THE TREE
# The budgets count from the mean arrival at the registers, which exists once the tree does.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# TIMING REPAIR
# Setup at the slow corner, then hold at the fast one.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

set reports $::env(REPORTS_DIR)
global_connect
check_cell_placement [file join $reports 4_cts.placement.txt]
check_slice_sites [file join $::env(RESULTS_DIR) slices.tsv] 2.0 [file join $reports 4_cts.slices.txt]
check_supply_pins

save_stage 4_cts
report_stage 4_cts
report_clock_tree 4_cts
