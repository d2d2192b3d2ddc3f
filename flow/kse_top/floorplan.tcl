source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

proc um {value} {
  format %.3f [ord::dbu_to_microns $value]
}

# OUTLINE
# Figures are in database units. The x grid of 0.432 um is a common multiple of
# the site width (0.054 um) and the M5 pitch (0.048 um), so the tiles' own rows
# and M5 tracks stay in step with the top's. Heights are whole rows.
set tile_master [$db findMaster kse_tile]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set x_grid [ord::microns_to_dbu 0.432]
set row_height [[[lindex [$db getLibs] 0] findSite asap7sc7p5t] getHeight]

set column_pitch [expr {int(ceil(double($tile_width + [ord::microns_to_dbu 6.0]) / $x_grid)) * $x_grid}]
set channel [expr {$column_pitch - $tile_width}]
set west_cap [expr {round([ord::microns_to_dbu 40.0] / double($x_grid)) * $x_grid}]
set east_cap [expr {round([ord::microns_to_dbu 26.0] / double($x_grid)) * $x_grid}]
# The spine band is the only way west to east below M7, which runs north and
# south: M2, M4 and M6 give about 37 tracks a micron there, less the rails,
# the straps and the router's reserve. About 800 nets cross a cut beside each
# pair's middle (two tiles' results, the broadcast, the running sums and the
# return path), which overflowed an 18 um band by half in global routing and
# a 27 um band still by a tenth, so the band is 32.4 um (120 rows).
set spine [expr {round([ord::microns_to_dbu 32.4] / double($row_height)) * $row_height}]
set die_width [expr {$west_cap + 7 * $column_pitch + $tile_width + $east_cap}]
set die_height [expr {2 * $tile_height + $spine}]

# The core is the whole die: tiles and SRAMs stand flush with its edges and
# there is no ring.
set outline [list 0 0 [um $die_width] [um $die_height]]
initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $outline
source [file join $::env(PLATFORM_DIR) openRoad make_tracks.tcl]
set_routing_layers -signal M2-M7 -clock M2-M7
puts "floorplan: tile [um $tile_width] x [um $tile_height], channel [um $channel], spine [um $spine]"
puts "floorplan: west cap [um $west_cap], east cap [um $east_cap], die [um $die_width] x [um $die_height]"

# MACROS
source [file join [file dirname [info script]] macros.tcl]

# ROWS AND TAPS
# Rows are cut at every macro, a row's height away in y and two rows' height
# in x, so no followpin rail or end cap touches a tile's obstruction. The
# pieces left in the channels between tile columns are then narrower than the
# channel and are dropped, so the top's cells stay in the caps and the spine
# band.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0.54 -halo_width_y 0.27 -row_min_width [um $channel]

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

# PINS
source [file join [file dirname [info script]] pins.tcl]

# SCAN FLOPS
source [file join [file dirname [info script]] scan.tcl]
swap_scan_flops scan_en

save_stage 2_floorplan
report_stage 2_floorplan
