# FORCE OUTPUT REGISTER
# Each bit of the FIFO's output register stands at the east end of the row
# nearest its force_data pin, and keeps that site (FIRM) to the end of the
# flow. Global placement then draws the bit's read multiplexer and its 31
# entries to it. Left to the placer, the bits kept a loose bit order, and ten
# of them (seven of F_y) stood 30 to 81 um from their pins, in or south of the
# spine band while their pins are north of it.
#
# The status holds the cells and leaves their nets free, so the clock tree and
# the repairs still buffer them and legalize around them. The repairs cannot
# resize a scan flop (the SDF cells are kept out of their choice), so a fixed
# bit never grows into the tap beside it.
set block [ord::get_db_block]
set output_bits [find_register_bits u_force_out.out_q]
set bit_count [llength [lsort -unique [dict keys $output_bits]]]
if {$bit_count != 112 || [llength $output_bits] != 2 * 112} {
  error "force output: $bit_count bits of u_force_out.out_q in [expr {[llength $output_bits] / 2}] flops, not 112"
}

set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set east_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] xMax] == [$core xMax]} {
    lappend east_rows $row
  }
}

# Cells already placed (taps and end caps) by row, as {x_low x_high}.
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# The site farthest east in the row at y where a cell of the given width fits.
proc east_free_x {taken y row_low width step} {
  global core
  set x [expr {[$core xMax] - $width}]
  set x [expr {$row_low + ($x - $row_low) / $step * $step}]
  set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  while {$x >= $row_low} {
    set blocker ""
    foreach span $spans {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set blocker $left
        break
      }
    }
    if {$blocker eq ""} {
      return $x
    }
    set x [expr {$row_low + ($blocker - $width - $row_low) / $step * $step}]
  }
  error "force output: no room at the east end of the row at y $y"
}

set force_output_sites [dict create]
foreach {bit inst} $output_bits {
  set pin [[lindex [[$block findBTerm "force_data\[$bit\]"] getBPins] 0] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  foreach row $east_rows {
    set box [$row getBBox]
    set offset [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $offset < $best_offset} {
      set best $row
      set best_offset $offset
    }
  }
  set box [$best getBBox]
  set width [[$inst getMaster] getWidth]
  set x [east_free_x $taken [$box yMin] [$box xMin] $width $site_width]
  dict lappend taken [$box yMin] [list $x [expr {$x + $width}]]
  $inst setOrient [$best getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  dict set force_output_sites [$inst getName] [list $x [$box yMin]]
}
puts "force output: $bit_count bits of out_q placed beside their force_data pins"

# Every bit is still on its site; the stage stops otherwise.
proc check_force_output_sites {} {
  set block [ord::get_db_block]
  set moved {}
  dict for {name site} $::force_output_sites {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] ne $site || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    error "force output: out_q bits moved or freed: [llength $moved], such as [lrange $moved 0 2]"
  }
}
