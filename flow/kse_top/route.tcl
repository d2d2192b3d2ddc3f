set stage_input [file join $::env(RESULTS_DIR) 4_cts.odb]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
read_constraints_behind_tree
hold_clock_network
set reports $::env(REPORTS_DIR)

# CLOCK PORT WIRE
# The clock pin stands on the south edge in the channel between two tiles, where
# there are no rows, so its net runs 96 um on M7 to the root buffer at the band's
# middle. At the layer's own width the open extractor read an 81.1 ps edge at the
# root's input at SS, over the 80 ps clock-path limit. The net takes the next width
# of M7's width table, 0.16 um, with the spacing that the layer asks of wide wires.
create_ndr -name clock_port -width {M7 0.16} -spacing {M7 0.072}
assign_ndr -ndr clock_port -net clk

# GLOBAL ROUTE
# A fifth of each layer's tracks is held back for the detailed router. The
# kit's flow holds a quarter, which left about a hundred gcell edges over in
# the spine band; at a fifth a handful are, and the detailed router takes them.
set_global_routing_layer_adjustment $route_layers 0.2
global_route -allow_congestion -congestion_report_file [file join $reports 5_route.congestion.rpt]

# REPAIR ON GLOBAL ROUTES
# As after the tree: electrical and hold repairs keep to LVT.
estimate_parasitics -global_routing
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_design
unset_dont_use $slvt_cells
repair_timing -setup -skip_pin_swap -setup_margin 5
set_dont_use $slvt_cells
repair_timing -hold -hold_margin 5 {*}[hold_repair_options]
unset_dont_use $slvt_cells
detailed_placement
check_placement -verbose
global_connect
global_route -allow_congestion -congestion_report_file [file join $reports 5_route.congestion.rpt]

# ANTENNAS
# The kit's LEF states no antenna rules, so the repair finds nothing here; it
# stays for a LEF that does.
repair_antennas
check_antennas -report_file [file join $reports 5_route.antenna.rpt]

# DETAILED ROUTE
detailed_route -output_drc [file join $reports 5_route.drc.rpt] \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

save_stage 5_route
estimate_parasitics -global_routing
report_stage 5_route
