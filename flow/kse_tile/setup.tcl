source [file join [file dirname [info script]] .. lib common.tcl]
source [file join [file dirname [info script]] checks.tcl]

# DESIGN
if {[info exists stage_input]} {
  read_stage $stage_input
} else {
  read_netlist $::env(NETLIST) kse_tile
}
read_constraints $::env(SDC_FILE)

# CELLS
# Layout repairs size within LVT and keep the SLVT cells that synthesis chose, which holds
# the SLVT share under the limit of 25% of the cells. Left free, repair took a trial tile
# from 16% to 33%.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# RC
# The kit's wire values for signals; clock nets are estimated on M5, where the tree is routed.
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_wire_rc -clock -layer M5
# Extraction rules for the routed stages
set rc_rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]

# LAYERS
# Signals and clocks route on M2 to M6; M6 also carries the supply pins. The floorplan
# sets the range once it has made the tracks.
set route_layers M2-M6
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $route_layers -clock $route_layers
}

# FILL CELLS
# Decaps first, then plain fillers, in both flavours: a gap beside an SLVT cell takes an
# SLVT filler. The half-site filler closes gaps of one site.
set fillers {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}

# MARGINS
# Hold is repaired at the fast corner with 10 ps in hand, which covers the difference
# between the tile timed alone and in the top.
set setup_margin 5
set hold_margin 10

# LEVEL SETTINGS
# A grade built from the same scripts names its own settings file, read last.
if {[info exists ::env(TILE_SETTINGS)] && $::env(TILE_SETTINGS) ne ""} {
  source $::env(TILE_SETTINGS)
}
