# TILE ARRAY
# The placed tiles give the columns (x extents in database units) and the
# spine band between the two rows.
proc tile_columns {} {
  set columns {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "kse_tile"} {
      regexp {u_tile_([0-9]+)$} [$inst getName] -> index
      set box [$inst getBBox]
      dict set columns [expr {$index / 2}] [list [$box xMin] [$box xMax]]
    }
  }
  return $columns
}

proc spine_band {} {
  set die [[ord::get_db_block] getDieArea]
  set low [$die yMin]
  set high [$die yMax]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "kse_tile"} {
      regexp {u_tile_([0-9]+)$} [$inst getName] -> index
      set box [$inst getBBox]
      if {$index % 2 == 0} {
        set low [expr {max($low, [$box yMax])}]
      } else {
        set high [expr {min($high, [$box yMin])}]
      }
    }
  }
  return [list $low $high]
}

# TOP AREAS
# The caps, the spine band and its column pairs, as {name {x1 y1 x2 y2}} in
# database units.
proc top_areas {} {
  set die [[ord::get_db_block] getDieArea]
  set columns [tile_columns]
  lassign [spine_band] band_low band_high
  set west_end [lindex [dict get $columns 0] 0]
  set east_start [lindex [dict get $columns 7] 1]
  set areas {}
  dict set areas west_cap [list [$die xMin] [$die yMin] $west_end [$die yMax]]
  dict set areas particle [list [$die xMin] $band_low $west_end $band_high]
  dict set areas spine_band [list $west_end $band_low $east_start $band_high]
  dict set areas east_cap [list $east_start [$die yMin] [$die xMax] [$die yMax]]
  for {set pair 0} {$pair < 4} {incr pair} {
    set x_low [lindex [dict get $columns [expr {2 * $pair}]] 0]
    set x_high [lindex [dict get $columns [expr {2 * $pair + 1}]] 1]
    dict set areas spine_$pair [list $x_low $band_low $x_high $band_high]
  }
  return $areas
}

# REGION UTILIZATION
# For the west cap, the spine band and the east cap: the area of the placed
# cells whose centre lies in the region (taps and end caps included) over the
# row area that the region holds, less its hard placement blockages.
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
  expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

proc report_region_utilization {file} {
  set block [ord::get_db_block]
  set areas [top_areas]
  set um2 [expr {pow([$block getDbUnitsPerMicron], 2)}]
  set channel [open $file w]
  puts $channel [format "%-12s %10s %10s %8s %8s" region row_um2 cell_um2 util_pct cells]
  foreach name {west_cap spine_band east_cap} {
    set area [dict get $areas $name]
    set rows 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set rows [expr {$rows + [overlap $area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]}]
    }
    foreach blockage [$block getBlockages] {
      if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
        set box [$blockage getBBox]
        set rows [expr {$rows - [overlap $area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]}]
      }
    }
    set cells 0.0
    set count 0
    foreach inst [$block getInsts] {
      if {[$inst isBlock] || ![$inst isPlaced]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lassign $area x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set cells [expr {$cells + double([$box dx]) * [$box dy]}]
        incr count
      }
    }
    puts $channel [format "%-12s %10.1f %10.1f %8.1f %8d" $name [expr {$rows / $um2}] [expr {$cells / $um2}] \
      [expr {100.0 * $cells / max($rows, 1.0)}] $count]
  }
  close $channel
  puts [exec cat $file]
}
