# MESSAGES
# Fill, decap and tap cells have no timing view, and the kit's timing groups from output
# pins are skipped, as sign-off skips them.
suppress_message ORD 2011
suppress_message STA 1212

# DESIGN
# One level as handed off, at one corner. The abstracts come first, so that the SRAMs and
# the tiles read as blocks, which the budget helper leaves out of the clock's registers.
# At the top each tile is its timing model of the corner.
foreach lef $::env(HANDOFF_LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)
read_spef $::env(HANDOFF_SPEF)

# UNITS
# The constraints are written in ps and fF, the kit's units.
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} {
  error "the timer's time unit is not 1 ps"
}
if {abs([sta::capacitance_sta_ui 1e-15] - 1.0) > 1e-6} {
  error "the timer's capacitance unit is not 1 fF"
}
