source [file join [file dirname [info script]] .. lib common.tcl]

# DESIGN
# From the clock tree on, CORNERS names a slow and a fast corner, so repair sees
# setup at the slow corner and hold at both.
if {[info exists stage_input]} {
  read_stage $stage_input
} else {
  read_netlist $::env(NETLIST) kse_top
}
# The functional constraints, unless the stage names the shift ones.
if {![info exists constraints]} {
  set constraints $::env(SDC_FILE)
}
read_sdc $constraints

# SCAN ENABLE
# In the functional mode scan enable is left free, so that shift paths are timed
# at the functional clock and get hold repair; sign-off's modes hold it by case
# analysis. In shift it is held at the scan flops, and every register must see a
# rising clock edge in either mode.
proc apply_scan_enable {} {
  if {$::constraints eq $::env(SDC_FILE)} {
    unset_case_analysis [get_ports scan_en]
    check_clocked_registers func
  } else {
    hold_scan_enable_at_flops scan_en
    check_clocked_registers shift
  }
}
apply_scan_enable

# RC
# The kit's wire values for signals; clock nets are estimated on M5, where the tree is routed.
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set_wire_rc -clock -layer M5

set rc_rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]

# LAYERS
# Signals and clock stay on M2 to M7; M8 and M9 carry power only. The
# floorplan sets them again once it has made the tracks. The tiles' abstract
# obstructs M1 to M6 over their whole area, so the top crosses them on M7
# alone.
set route_layers M2-M7
if {[info exists stage_input]} {
  set_routing_layers -signal $route_layers -clock $route_layers
}

# FILL CELLS
# Decaps first, then plain fillers, in both flavours, down to the half-site
# filler, so that every gap in every row is closed.
set fillers {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}

# PORT BUDGETS BEHIND THE TREE
# Once the tree stands, the budgets count from the mean arrival at the port
# registers, so the constraints are read again with the tree marked as built.
proc read_constraints_behind_tree {} {
  set ::clock_tree_built 1
  read_sdc $::constraints
  set_propagated_clock [all_clocks]
  apply_scan_enable
}

# LEVEL SETTINGS
# A grade built from the same scripts names its own settings file, read last.
if {[info exists ::env(TOP_SETTINGS)] && $::env(TOP_SETTINGS) ne ""} {
  source $::env(TOP_SETTINGS)
}
