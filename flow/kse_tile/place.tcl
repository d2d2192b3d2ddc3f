set stage_input [file join $::env(RESULTS_DIR) 3_gpl.odb]
source [file join [file dirname [info script]] setup.tcl]

# DESIGN REPAIR
# Every port gets a buffer at its pin. Some inputs meet the reset gates of their registers
# straight from the port, and the result registers would otherwise drive the top's wires
# through the small inverter behind their QN (150 ps of slew at SS into 4 fF and the wire
# to the north edge).
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin
detailed_placement

set reports $::env(REPORTS_DIR)
global_connect
check_cell_placement [file join $reports 3_place.placement.txt]
check_slice_sites [file join $::env(RESULTS_DIR) slices.tsv] 2.0 [file join $reports 3_place.slices.txt]
check_supply_pins

save_stage 3_place
write_verilog [file join $::env(RESULTS_DIR) 3_place.v]
report_stage 3_place
