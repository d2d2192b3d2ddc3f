# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Followpin rails on M1 and M2 and the tile grid's M5 and M6 straps serve the
# top's rows in the caps and the spine band. M7 straps run over the whole die
# and land on the tiles' M6 pins. M8 and M9 form the mesh under the bumps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the kit's cut spacing on V6 and V8, so both
# connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILE GRID
# The core grid's M7 straps cross each tile's M6 pins; only the vias are added.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells kse_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAM GRID
# The SRAMs' supply pins are M4 rails; the core grid's M5 straps pass over them.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x34}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen -dont_add_pins

source [file join [file dirname [info script]] bumps.tcl]
