set ::clock_tree_built 1
source [file join [file dirname [info script]] .. lib common.tcl]

# DESIGN
read_stage $::env(VIEW_INPUT)

# TIMER SETTINGS
# The router times the inputs of a gate that carry one net as switching
# together, and sign-off's timer times them one at a time. The model must give
# what sign-off reads of the layout: at the top's SS corner, an AXI input into
# a gate with its net on two pins otherwise came out 11 ps early for hold.
if {[info exists ::env(VIEW_HOOKS)]} {
  source $::env(VIEW_HOOKS)
  view_tool_settings
}

# PARASITICS AND CONSTRAINTS
# One corner and one mode a session: with several corners loaded, the fast
# model would get the slow corner's clock-to-output. The constraints leave out
# the boundary driver, which the model would otherwise count into every arc.
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name kse_top $::env(VIEW_LIB)

# ABSTRACT
# The same in every corner and mode, so only the session that names a file writes it.
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
