source [file join [file dirname [info script]] .. lib common.tcl]

# DESIGN
if {[info exists stage_input]} {
  read_stage $stage_input
} else {
  read_netlist $::env(NETLIST) kse_tile
}
read_sdc $::env(SDC_FILE)

# CELLS
# Layout repairs size within LVT and keep the SLVT cells that synthesis chose, which holds
# the SLVT share under the limit of 25% of the cells. Left free, repair took a trial tile
# from 16% to 33%.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# RC
# The kit's wire values for signals; clock nets are estimated on M5, where the tree is routed.
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_wire_rc -clock -layer M5

# LAYERS
# Signals and clocks route on M2 to M6; M6 also carries the supply pins. The floorplan
# sets the range once it has made the tracks.
set route_layers M2-M6
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $route_layers -clock $route_layers
}
