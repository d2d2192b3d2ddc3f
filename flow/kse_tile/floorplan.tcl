source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

# OUTLINE
# The core holds the synthesized cells, with each flop counted as its scan twin, at 60%.
# Its aspect is that of the plan's tile, 54 by 79 um, standing upright so its long edge
# runs across the spine.
set utilization 0.60
set aspect [expr {79.0 / 54.0}]
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
    set master [$db findMaster SDFHx${drive}_$suffix]
  }
  incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
}
set cell_um2 [expr {$cell_area / pow([$block getDbUnitsPerMicron], 2)}]
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_width [expr {sqrt($cell_um2 / $utilization / $aspect)}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_width * $aspect / $row_height))}]

# A grade that keeps another build's outline names its core in sites and rows.
if {[info exists core_size]} {
  lassign $core_size sites rows
}

# The core stands 1.08 um inside the die: four rows, and twenty sites.
set margin [expr {4 * $row_height}]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $margin
source [file join $::env(PLATFORM_DIR) openRoad make_tracks.tcl]
set_routing_layers -signal $route_layers -clock $route_layers
puts [format "floorplan: %.1f um2 of cells with scan, core %d sites by %d rows" $cell_um2 $sites $rows]

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

# PINS
# Every pin is on the north edge, which faces the spine; the north row of tiles is mirrored.
# The clock enters at the middle of that edge, above the split between the lanes.
set die [$block getDieArea]
place_pin -pin_name clk -layer M5 \
  -location [list [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]] [ord::dbu_to_microns [$die yMax]]] \
  -force_to_die_boundary
set_io_pin_constraint -pin_names [lmap port [get_ports -filter "name != clk"] {get_name $port}] -region top:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# SCAN FLOPS
swap_scan_flops scan_en

# LANE REGIONS
# Lane 0 takes the west half of the core and lane 1 the east half. A strip down the middle,
# under the clock pin, is left to the tile's own registers and the lane sum. The regions
# hold the lanes only through global placement, since the placer keeps every cell without
# a region, repair buffers too, out of them.
set lanes {g_lane[0].u_lane g_lane[1].u_lane}
set middle_strip 6.0
set core [$block getCoreArea]
set strip [ord::microns_to_dbu $middle_strip]
set half [expr {([$core dx] - $strip) / 2}]
foreach lane $lanes index {0 1} {
  set prefix "[string map {[ \\[ ] \\]} $lane]."
  set members [lmap inst [$block getInsts] {
    expr {[string first $prefix [$inst getName]] == 0 ? $inst : [continue]}
  }]
  if {![llength $members]} {
    continue
  }
  set region [odb::dbRegion_create $block lane_$index]
  $region setRegionType INCLUSIVE
  set left [expr {[$core xMin] + $index * ($half + $strip)}]
  odb::dbBox_create $region $left [$core yMin] [expr {$left + $half}] [$core yMax]
  set group [odb::dbGroup_create $region lane_$index]
  foreach inst $members {
    $group addInst $inst
  }
  puts "floorplan: lane $index holds [llength $members] cells"
}

# SLICES
source [file join [file dirname [info script]] slices.tcl]

save_stage 2_floorplan
report_stage 2_floorplan
