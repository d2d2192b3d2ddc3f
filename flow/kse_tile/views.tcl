# The views come from the tile with its clock tree, timed at the slow corner with wires
# estimated from the placement. Their constraints leave out the boundary driver, which the
# timing model would otherwise count into every arc.
set ::clock_tree_built 1
set stage_input [file join $::env(RESULTS_DIR) 4_cts.odb]
source [file join [file dirname [info script]] setup.tcl]
estimate_parasitics -placement

# ABSTRACT
write_abstract_lef -bloat_occupied_layers [file join $::env(RESULTS_DIR) kse_tile.lef]

# TIMING MODEL
write_timing_model -library_name kse_tile_ss [file join $::env(RESULTS_DIR) kse_tile_ss.lib]
