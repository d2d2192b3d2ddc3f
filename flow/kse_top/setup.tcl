source [file join [file dirname [info script]] .. lib common.tcl]

# DESIGN
if {[info exists stage_input]} {
  read_stage $stage_input
} else {
  read_netlist $::env(NETLIST) kse_top
}
read_sdc $::env(SDC_FILE)

# Scan enable is left free in the flow, so that shift paths are timed at the
# functional clock and get hold repair. Sign-off's modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# RC
# The kit's wire values for signals; clock nets are estimated on M5, where the tree is routed.
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_wire_rc -clock -layer M5

# LAYERS
# Signals and clock stay on M2 to M7; M8 and M9 carry power only. The
# floorplan sets them again once it has made the tracks.
if {[info exists stage_input]} {
  set_routing_layers -signal M2-M7 -clock M2-M7
}
