set stage_input [file join $::env(RESULTS_DIR) 2_floorplan.odb]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

# FIRST PLACEMENT
# A placement by wire length alone gives the flops the places that the chains are stitched by.
set density 0.68
global_placement -density $density -skip_io

# SCAN CHAINS
stitch_scan_chains {scan_in[0] scan_in[1]} {scan_out[0] scan_out[1]} 10 BUFx2_ASAP7_75t_L

# PINS
# Placed again on the north edge, by where the first placement put the cells they serve,
# now that the chain ends are known. The clock pin stays fixed in the middle.
set_io_pin_constraint -pin_names [lmap port [get_ports -filter "name != clk"] {get_name $port}] -region top:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# TIMING-DRIVEN PLACEMENT
# The placer's own buffering is left out: its buffers would have to stand outside the lane
# regions. The lanes then stand in their halves, and the regions go, so that the repairs
# below may buffer anywhere.
global_placement -timing_driven -density $density -keep_resize_below_overflow 0
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING REPAIR
repair_timing -setup
detailed_placement
check_placement -verbose

save_stage 3_place
write_verilog [file join $::env(RESULTS_DIR) 3_place.v]
report_stage 3_place
