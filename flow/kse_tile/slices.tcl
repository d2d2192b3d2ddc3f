# SLICE REGISTERS
# Each lane's phase, product and accumulator registers stand in columns of one flop per row,
# bit 0 at the bottom, so bit i of a carry-save product and of its accumulator share a row
# and the carry runs north along the columns. The two registers of a carry-save product
# stand side by side in one column. The columns of each lane stand evenly in its region,
# and lane 1 mirrors lane 0 about the middle of the tile.
set slice_columns {
  u_phase.phase_q
  {cos_product_sum_q cos_product_carry_q}
  re_acc_q
  im_acc_q
  {sin_product_carry_q sin_product_sum_q}
}

set block [ord::get_db_block]
set slice_lanes [lmap lane $lanes {
  expr {[llength [find_register_bits $lane.[lindex $slice_columns 0 0]]] ? $lane : [continue]}
}]
set core [$block getCoreArea]
set rows [lsort -integer -index 0 [lmap row [$block getRows] {
  list [lindex [$row getOrigin] 1] $row
}]]
set site_width [[[lindex $rows 0 1] getSite] getWidth]
set row_height [[[lindex $rows 0 1] getSite] getHeight]

# Cells already placed (taps and end caps), by row, so a slice flop steps aside of them.
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE" && [$inst getPlacementStatus] ne "UNPLACED"} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc free_x {taken y x width step} {
  set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  while 1 {
    set clear 1
    foreach span $spans {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $x
    }
    incr x $step
  }
}

set tallest 0
foreach lane $slice_lanes {
  foreach column $slice_columns {
    foreach register $column {
      set tallest [expr {max($tallest, [llength [find_register_bits $lane.$register]] / 2)}]
    }
  }
}
set first_row [expr {([llength $rows] - $tallest) / 2}]

set sites [open [file join $::env(RESULTS_DIR) slices.tsv] w]
puts $sites "register\tlane\tcolumn\tbit\tx_um\ty_um"
set placed 0
foreach lane $slice_lanes lane_index {0 1} {
  set columns [expr {$lane_index == 0 ? $slice_columns : [lreverse $slice_columns]}]
  set box [lindex [[$block findRegion lane_$lane_index] getBoundaries] 0]
  set half_left [$box xMin]
  set pitch [expr {[$box getDX] / [llength $columns]}]
  set column_index -1
  foreach column $columns {
    incr column_index
    if {$lane_index == 1} {
      set column [lreverse $column]
    }
    set centre [expr {$half_left + $pitch * $column_index + $pitch / 2}]
    set registers {}
    foreach register $column {
      set bits [find_register_bits $lane.$register]
      if {![llength $bits]} {
        error "slices: no register $lane.$register"
      }
      lappend registers $register $bits
    }
    for {set row_index 0} {$row_index < $tallest} {incr row_index} {
      lassign [lindex $rows [expr {$first_row + $row_index}]] y row
      set row_flops {}
      foreach {register bits} $registers {
        if {[dict exists $bits $row_index]} {
          lappend row_flops $register [dict get $bits $row_index]
        }
      }
      if {![llength $row_flops]} {
        continue
      }
      set width 0
      foreach {register inst} $row_flops {
        incr width [[$inst getMaster] getWidth]
      }
      set x [expr {$centre - $width / 2}]
      set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
      set x [free_x $taken $y $x $width $site_width]
      dict lappend taken $y [list $x [expr {$x + $width}]]
      foreach {register inst} $row_flops {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts $sites [format "%s\t%d\t%s\t%d\t%.3f\t%.3f" [string map {\\ {}} [$inst getName]] \
          $lane_index $register $row_index [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr x [[$inst getMaster] getWidth]
        incr placed
      }
    }
  }
}
close $sites
puts "slices: $placed registers placed in columns"
