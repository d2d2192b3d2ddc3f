source [file join [file dirname [info script]] .. lib spares.tcl]

# SPARE CLUSTERS OF THE TILE
# The cover takes the whole core. No cluster goes on the slice columns, whose
# registers stand on scripted sites, nor in the strip along the north edge,
# where the pins are reached.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

set margin [ord::microns_to_dbu 2.0]
set slice_box {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    continue
  }
  set box [$inst getBBox]
  if {![llength $slice_box]} {
    set slice_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $slice_box x1 y1 x2 y2
    set slice_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
}
if {![llength $slice_box]} {
  error "spares: no slice registers found"
}
lassign $slice_box x1 y1 x2 y2
set slice_keepout [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
set pin_keepout [list [$core xMin] [expr {[$core yMax] - [ord::microns_to_dbu $spare_pin_strip]}] [$core xMax] [$core yMax]]

insert_spare_cells [list core $core_box] [list $slice_keepout $pin_keepout] $spare_cluster $spare_tie_loads \
  $spare_radius [[$block findBTerm clk] getNet] [[$block findBTerm scan_en] getNet]
