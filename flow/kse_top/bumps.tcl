# BUMPS
# Flip-chip bumps are modelled as 16 um pads, each rail's on a 50 um grid.
# The two rails share the columns and alternate by rows, 25 um apart in y,
# VDD's rows centred on the die. The first column stands flush with the west
# edge, over both SRAMs: with the rails' columns 25 um apart and centred, the
# nearest VSS bump stood 44 um from the south SRAM, which dropped 2.3% there
# against the top's 1.5%. Each pad is joined to the M9 straps of its net that
# lie under it: those pieces become the net's pins, and three points along
# each are the feed points of the IR-drop analysis, one line of the source
# list for each bump.
set block [ord::get_db_block]
set die [$block getDieArea]
set m9 [[ord::get_db_tech] findLayer M9]
set pad [ord::microns_to_dbu 16.0]
set pitch [ord::microns_to_dbu 50.0]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

proc strap_pieces {net layer x_low x_high} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] >= $x_low && [$box xMax] <= $x_high} {
        lappend found [list [$box xMin] [$box xMax]]
      }
    }
  }
  return [lsort -unique $found]
}

set sources {}
foreach net_name {VDD VSS} offset [list 0 [expr {$pitch / 2}]] {
  set net [$block findNet $net_name]
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
  }
  $term setIoType INOUT
  $term setSigType [$net getSigType]
  set points {}
  set bumps 0
  set feeds 0
  for {set row -2} {$row <= 2} {incr row} {
    set y [expr {$centre_y + $offset + $row * $pitch}]
    if {$y - $pad / 2 < [$die yMin] || $y + $pad / 2 > [$die yMax]} {
      continue
    }
    for {set column 0} {$column <= 11} {incr column} {
      set x [expr {[$die xMin] + $pad / 2 + $column * $pitch}]
      if {$x - $pad / 2 < [$die xMin] || $x + $pad / 2 > [$die xMax]} {
        continue
      }
      set pieces [strap_pieces $net $m9 [expr {$x - $pad / 2}] [expr {$x + $pad / 2}]]
      if {![llength $pieces]} {
        error "no $net_name strap on M9 under the bump at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
      }
      set bump_points {}
      foreach piece $pieces {
        lassign $piece x_low x_high
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $m9 $x_low [expr {$y - $pad / 2}] $x_high [expr {$y + $pad / 2}]
        $pin setPlacementStatus FIRM
        set strap_x [expr {($x_low + $x_high) / 2}]
        foreach step {-1 0 1} {
          lappend bump_points [format {["M9", %.3f, %.3f]} [ord::dbu_to_microns $strap_x] \
            [ord::dbu_to_microns [expr {$y + $step * $pad / 3}]]]
        }
      }
      lappend points [join $bump_points ", "]
      incr feeds [llength $bump_points]
      incr bumps
    }
  }
  lappend sources "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
  puts "bumps: $net_name has $bumps bumps and $feeds feed points"
}

set channel [open [file join $::env(REPORTS_DIR) power_sources.toml] w]
puts $channel "\[power\]"
puts $channel [join $sources \n]
close $channel
