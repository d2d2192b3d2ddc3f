# DESIGN
# The top's netlist with each tile's own netlist linked in its place, and each level's
# parasitics, the tile's under every tile instance.
foreach lib $::env(FLAT_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
# Taps and fill have no timing view and stay black boxes; a tile must not.
link_design kse_top

set tiles [get_cells -filter "ref_name == kse_tile" *]
if {[llength $tiles] != 16} {
  error "[llength $tiles] tile instances in the top, not 16"
}
foreach tile $tiles {
  if {[llength [get_cells [get_full_name $tile]/*]] < 1000} {
    error "[get_full_name $tile] holds no tile netlist"
  }
}
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}
