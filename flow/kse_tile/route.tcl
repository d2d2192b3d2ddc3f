set ::clock_tree_built 1
set stage_input [file join $::env(RESULTS_DIR) 4_cts.odb]
source [file join [file dirname [info script]] setup.tcl]
set reports $::env(REPORTS_DIR)

# GLOBAL ROUTE
# A quarter of each layer's tracks is held back for the detailed router, as the kit's own
# flow does.
set_global_routing_layer_adjustment $route_layers 0.25
global_route -congestion_report_file [file join $reports 5_route.congestion.rpt]

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -congestion_report_file [file join $reports 5_route.congestion.rpt]

# ANTENNAS
# The kit's LEF states no antenna rules, so this finds nothing today; it stays for a kit
# or LEF that does.
repair_antennas

# DETAILED ROUTE
# Timing after routing is repaired by the ECO stage, on the filled layout.
detailed_route -output_drc [file join $reports 5_route.drc.rpt] -verbose 1

global_connect
check_cell_placement [file join $reports 5_route.placement.txt]
check_slice_sites [file join $::env(RESULTS_DIR) slices.tsv] 2.0 [file join $reports 5_route.slices.txt]
check_supply_pins

save_stage 5_route
read_extraction 5_route
report_stage 5_route
report_clock_tree 5_route
report_routing 5_route
