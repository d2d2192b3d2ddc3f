set stage_input [file join $::env(RESULTS_DIR) 2_floorplan.odb]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

# FIRST PLACEMENT
# A placement by wire length alone gives the flops the places that the chains are stitched by.
set density 0.68
global_placement -density $density -skip_io

# SPARE CELLS
# A level whose settings ask for spares gets them here, before the chains are
# stitched, so that the spare flops join the chains by place.
if {[info exists spare_cluster]} {
  source [file join [file dirname [info script]] spares.tcl]
}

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
# that follow may buffer anywhere.
global_placement -timing_driven -density $density -keep_resize_below_overflow 0
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# LEGALITY
# The cells are legalized where global placement put them, so that the checks below can
# judge every cell, the slice registers and taps included.
detailed_placement
set reports $::env(REPORTS_DIR)
global_connect
check_cell_placement [file join $reports 3_gpl.placement.txt]
check_slice_sites [file join $::env(RESULTS_DIR) slices.tsv] 2.0 [file join $reports 3_gpl.slices.txt]
check_supply_pins
check_constraints [file join $reports 3_gpl.constraints.txt]

save_stage 3_gpl
write_verilog [file join $::env(RESULTS_DIR) 3_gpl.v]
estimate_parasitics -placement
report_stage 3_gpl
