# PIN GROUPS
# Edges follow the data flow: particles enter west in the spine band and forces
# leave east, each data bit at the height of its slice of the force FIFO;
# AXI4-Lite is on the south edge of the west cap; clock and resets enter at the
# middle of the south edge; test pins are on the north edge, each chain above
# its tile.
set block [ord::get_db_block]
set die [$block getDieArea]

proc pin_names {patterns} {
  lmap port [get_ports $patterns] {get_name $port}
}

proc span {low high} {
  format "%.3f-%.3f" [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]
}

# Positions come from the placed tiles.
source [file join [file dirname [info script]] regions.tcl]
set columns [tile_columns]
lassign [spine_band] band_low band_high
set west_end [lindex [dict get $columns 0] 0]
set middle_low [lindex [dict get $columns 3] 1]
set middle_high [lindex [dict get $columns 4] 0]

set_io_pin_constraint -pin_names [pin_names {particle_*}] -region left:[span $band_low $band_high]
set_io_pin_constraint -pin_names [pin_names {s_axi_* axi_phase}] -region bottom:[span [$die xMin] $west_end]

# PINS OVER THE TILES
# The pin placer keeps off edges where a macro stands, so the chain pins are
# placed one by one on M7, the only layer that crosses the tiles. Chains 4c to
# 4c+3 serve the two tiles of column c; their eight pins are spread over the
# column one strap pitch apart and moved to the nearest M7 track that is clear
# of the power straps.
set strap_pitch 5.4
set m7 [[ord::get_db_tech] findLayer M7]
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m7} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}

proc clear_of_straps {x half straps} {
  foreach strap $straps {
    if {$x + $half > [lindex $strap 0] && $x - $half < [lindex $strap 1]} {
      return 0
    }
  }
  return 1
}

set track_pitch [ord::microns_to_dbu 0.064]
set track_offset [ord::microns_to_dbu 0.016]
set clearance [ord::microns_to_dbu 0.1]

# Puts a pin on the M7 track nearest to x that is clear of the straps, at y.
proc place_on_m7 {port x y} {
  global track_pitch track_offset clearance straps
  set x [expr {$track_offset + round(double($x - $track_offset) / $track_pitch) * $track_pitch}]
  for {set step 0} {![clear_of_straps $x $clearance $straps]} {incr step} {
    set x [expr {$x + ($step % 2 ? -1 : 1) * ($step + 1) * $track_pitch}]
  }
  place_pin -pin_name $port -layer M7 -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -force_to_die_boundary
}

dict for {column extent} $columns {
  lassign $extent x_low x_high
  set centre [expr {($x_low + $x_high) / 2}]
  set position 0
  for {set chain [expr {4 * $column}]} {$chain < 4 * $column + 4} {incr chain} {
    foreach port [list scan_in\[$chain\] scan_out\[$chain\]] {
      place_on_m7 $port [expr {$centre + round(($position - 3.5) * [ord::microns_to_dbu $strap_pitch])}] [$die yMax]
      incr position
    }
  }
}

# PINS IN THE MIDDLE CHANNEL
# Clock, resets and test pins stand in the channel between columns 3 and 4,
# two tracks apart around its middle, so that their wires run down the
# channel clear of the tiles' obstructions on either side. Left to the pin
# placer, they hugged the tile edges, and the router broke the spacing to a
# tile's obstruction there.
set channel_middle [expr {($middle_low + $middle_high) / 2}]
set spacing [expr {2 * $track_pitch}]
foreach port {clk core_rst_n axi_rst_n} offset {0 -1 1} {
  place_on_m7 $port [expr {$channel_middle + $offset * $spacing}] [$die yMin]
}
foreach port {test_mode scan_en} offset {0 1} {
  place_on_m7 $port [expr {$channel_middle + $offset * $spacing}] [$die yMax]
}

# FORCE PINS
# The east edge holds no tile. The rows of the east cap inside the spine band
# hold the rounding and the charge multiply, which take the sums from the
# spine, so the force record's 112 data pins stand on M4 north and south of
# the band, in bit order from the south: bits 0 to 55 over the south part of
# the edge and 56 to 111 over the north part, one per slot of equal height.
# The placer then puts each bit of the output register, and the 31 entries'
# copies of that bit, beside its own pin. With the data pins over the band
# too, the bits whose pins faced the band stood 20 to 110 um from them.
# force_valid and force_ready stand in the middle of the band, next to the
# FIFO's control and the entries' clock gates.
set m4 [[ord::get_db_tech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]}]
set m4_offset [lindex [$m4_grid getGridY] 0]
set east [$die xMax]
proc on_m4_track {y} {
  global m4_pitch m4_offset
  expr {$m4_offset + round(double($y - $m4_offset) / $m4_pitch) * $m4_pitch}
}
proc place_east {port y} {
  global east
  place_pin -pin_name $port -layer M4 -location [list [ord::dbu_to_microns $east] [ord::dbu_to_microns [on_m4_track $y]]] \
    -force_to_die_boundary
}
set data_bits [llength [get_ports {force_data[*]}]]
set half [expr {$data_bits / 2}]
set south_slot [expr {double($band_low - [$die yMin]) / $half}]
set north_slot [expr {double([$die yMax] - $band_high) / ($data_bits - $half)}]
for {set bit 0} {$bit < $data_bits} {incr bit} {
  if {$bit < $half} {
    place_east force_data\[$bit\] [expr {[$die yMin] + ($bit + 0.5) * $south_slot}]
  } else {
    place_east force_data\[$bit\] [expr {$band_high + ($bit - $half + 0.5) * $north_slot}]
  }
}
set band_middle [expr {($band_low + $band_high) / 2}]
set control_pitch [ord::microns_to_dbu 1.0]
place_east force_valid [expr {$band_middle - $control_pitch}]
place_east force_ready [expr {$band_middle + $control_pitch}]

# OTHER PINS
# North and south pins use M7 as well; the west pins use M4 and M6 inside the
# spine band. The pin placer puts these by the netlist, so a grade that must keep
# another build's pins names that build's pin table (pins_reference), and every
# signal pin is then placed from it.
proc place_pins_from_table {table} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set channel [open $table]
  set placed 0
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "pin\t*" $line]} {
      continue
    }
    lassign [split $line \t] name layer xmin ymin xmax ymax status
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: $name of $table is no port of the design"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set box [lmap value [list $xmin $ymin $xmax $ymax] {ord::microns_to_dbu $value}]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
    # DEF's FIXED is the database's FIRM.
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
    incr placed
  }
  close $channel
  set signals [llength [lsearch -all -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
  if {$placed != $signals} {
    error "pins: $table places $placed pins of the design's $signals"
  }
  puts "pins: $placed pins placed from $table"
}

if {[info exists pins_reference]} {
  place_pins_from_table $pins_reference
} else {
  place_pins -hor_layers {M4 M6} -ver_layers M7
}
