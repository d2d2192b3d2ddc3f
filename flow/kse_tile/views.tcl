# One corner a session: with several corners loaded, every view would get the slow
# corner's clock-to-output. The constraints leave out the boundary driver, which the timing
# model would otherwise count into every arc.
set ::clock_tree_built 1
set stage_input [file join $::env(RESULTS_DIR) 6_final.odb]
source [file join [file dirname [info script]] setup.tcl]
set corner $::env(VIEW_CORNER)
read_spef [file join $::env(RESULTS_DIR) 6_final_$corner.spef]

# TIMING MODEL
set suffix [dict get {slow ss typ tt fast ff} $corner]
write_timing_model -library_name kse_tile_$suffix [file join $::env(RESULTS_DIR) kse_tile_$suffix.lib]

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(RESULTS_DIR) kse_tile.lef]
}
