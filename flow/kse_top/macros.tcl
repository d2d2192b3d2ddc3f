proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# TILES
# Tile t stands in column t/2 from the west. Even tiles form the south row,
# placed R0; odd tiles form the north row, mirrored (MX), so both rows face
# the spine with their pin edges.
set tiles [instances_of kse_tile]
if {[llength $tiles] != 16} {
  error "expected 16 tiles, found [llength $tiles]"
}
foreach tile $tiles {
  if {![regexp {u_tile_([0-9]+)$} [$tile getName] -> index]} {
    error "unexpected tile name [$tile getName]"
  }
  set x [expr {$west_cap + ($index / 2) * $column_pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$tile getName] -location [list [um $x] 0] -orientation R0 -exact
  } else {
    set y [expr {$tile_height + $spine}]
    place_macro -macro_name [$tile getName] -location [list [um $x] [um $y]] -orientation MX -exact
  }
}

# SRAMS
# Both stand flush with the west edge, mirrored (MY) so that their pins face
# east into the cap, one on each side of the spine band and one keep-out away
# from it. The structure-factor SRAM, the wider one, goes north, which leaves
# the south of the cap to the AXI slave. Their y is a multiple of the M4 pitch
# (0.048 um), which puts their M4 pins on tracks.
set keepout [ord::microns_to_dbu 1.08]
set m4_pitch [ord::microns_to_dbu 0.048]
set sram_north [lindex [instances_of fakeram_256x64] 0]
set sram_south [lindex [instances_of fakeram7_256x34] 0]
set north_y [expr {int(ceil(double($tile_height + $spine + $keepout) / $m4_pitch)) * $m4_pitch}]
set south_y [expr {($tile_height - $keepout - [[$sram_south getMaster] getHeight]) / $m4_pitch * $m4_pitch}]
place_macro -macro_name [$sram_north getName] -location [list 0 [um $north_y]] -orientation MY -exact
place_macro -macro_name [$sram_south getName] -location [list 0 [um $south_y]] -orientation MY -exact

# Each SRAM keeps a ring of one keep-out free of rows.
foreach sram [list $sram_north $sram_south] {
  $sram setHalo $keepout $keepout $keepout $keepout
}


# SRAM PIN BANDS
# In front of each pin edge, past the keep-out and the row end caps, a band of
# 4.32 um is held to half density. That leaves room for the hold buffers that
# the SRAM inputs need without crowding the pin face.
foreach sram [list $sram_north $sram_south] {
  set box [$sram getBBox]
  set x1 [expr {[$box xMax] + $keepout + [ord::microns_to_dbu 0.216]}]
  set x2 [expr {$x1 + [ord::microns_to_dbu 4.32]}]
  create_blockage -region [list [um $x1] [um [$box yMin]] [um $x2] [um [$box yMax]]] -max_density 50
}
