set stage_input [file join $::env(RESULTS_DIR) 3_place.odb]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]

proc um {value} {
  format %.3f [ord::dbu_to_microns $value]
}

proc output_net {inst} {
  get_nets -of_objects [get_pins [get_full_name $inst]/Y]
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on the macro tree with the tiles and
# clock them well ahead of the top's flops. Their clock pins are taken off
# before the tree and joined to a leaf of the register tree after it.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeram_256x64 fakeram7_256x34}} {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
  }
}

# SINK GROUPS
# The tree has a tap for each column pair, where the spine stage and its four
# tiles take their clock, and one for each cap. The divide-by-two register
# stands at the clock root, with the mux and the AXI clock buffer, so that the
# AXI clock, which also passes the mux and a tree of its own that spans the
# trunk's length, reaches its registers about when the core clock reaches the
# rest.
set columns [tile_columns]
lassign [spine_band] band_low band_high
set trunk_y [expr {($band_low + $band_high) / 2}]
set west_end [lindex [dict get $columns 0] 0]
set east_start [lindex [dict get $columns 7] 1]
set pair_centres {}
for {set pair 0} {$pair < 4} {incr pair} {
  set x_low [lindex [dict get $columns [expr {2 * $pair}]] 0]
  set x_high [lindex [dict get $columns [expr {2 * $pair + 1}]] 1]
  lappend pair_centres [expr {($x_low + $x_high) / 2}]
}
set middle [expr {([lindex $pair_centres 1] + [lindex $pair_centres 2]) / 2}]
set west_half [expr {([lindex $pair_centres 0] + [lindex $pair_centres 1]) / 2}]
set east_half [expr {([lindex $pair_centres 2] + [lindex $pair_centres 3]) / 2}]

set divider_flop [get_cells -filter "ref_name =~ SDFH*" u_clock_div.div_q*]
set divider_pins [list [get_full_name $divider_flop]/CLK u_clock_mux.u_mux/A1]

proc sink_group {iterm} {
  set name [pin_name $iterm]
  if {$name in $::divider_pins} {
    return divider
  }
  lassign [$iterm getAvgXY] found x y
  if {$x < $::west_end} {
    return west_cap
  }
  if {$x > $::east_start} {
    return east_cap
  }
  for {set pair 0} {$pair < 3} {incr pair} {
    set boundary [expr {([lindex $::pair_centres $pair] + [lindex $::pair_centres [expr {$pair + 1}]]) / 2}]
    if {$x < $boundary} {
      return pair_$pair
    }
  }
  return pair_3
}

set clock_net [[$block findBTerm clk] getNet]
set groups {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    dict lappend groups [sink_group $iterm] [pin_name $iterm]
  }
}
dict for {group pins} $groups {
  puts "clock: $group has [llength $pins] sinks"
}

# TRUNK
# A root buffer at the middle of the spine, one buffer for each half, and a
# tap for each column pair and cap. Each buffer takes its loads from the net
# above it, so the trunk is built from the root down.
set trunk_cell BUFx16f_ASAP7_75t_L
proc trunk_buffer {name pins x} {
  insert_buffer -buffer_cell $::trunk_cell -load_pins [get_pins $pins] \
    -location [list [um $x] [um $::trunk_y]] -buffer_name clock_$name -net_name clock_${name}_net
}

set all_pins [concat {*}[dict values $groups]]
trunk_buffer root $all_pins $middle
set west_pins [concat [dict get $groups west_cap] [dict get $groups pair_0] [dict get $groups pair_1]]
set east_pins [concat [dict get $groups east_cap] [dict get $groups pair_2] [dict get $groups pair_3]]
trunk_buffer west $west_pins $west_half
trunk_buffer east $east_pins $east_half

set tap_places [list pair_0 [lindex $pair_centres 0] pair_1 [lindex $pair_centres 1] \
  pair_2 [lindex $pair_centres 2] pair_3 [lindex $pair_centres 3] \
  west_cap [expr {$west_end - [ord::microns_to_dbu 6.0]}] east_cap [expr {$east_start + [ord::microns_to_dbu 6.0]}]]
set taps {}
foreach {tap x} $tap_places {
  dict set taps $tap [trunk_buffer tap_$tap [dict get $groups $tap] $x]
}

# DIVIDER AT THE ROOT
# Placement repair buffered the divider output for its data loads, with
# buffers or pairs of inverters, so the inverter into the mux is moved to the
# flop's own output. The cells of the branch are sized up and placed beside
# the root buffer.
set divider_output [get_nets -of_objects [get_pins [get_full_name $divider_flop]/QN]]
set mux_input [get_nets -of_objects [get_pins u_clock_mux.u_mux/B1]]
set inverter [get_cells -of_objects [get_pins -of_objects $mux_input -filter "direction == output"]]
set inverter_input [get_pins [get_full_name $inverter]/A]
set feeder [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $inverter_input] -filter "direction == output"]]
set inversions 0
while {[get_full_name $feeder] ne [get_full_name $divider_flop]} {
  set feeder_cell [get_property $feeder ref_name]
  if {[string match INV* $feeder_cell]} {
    incr inversions
  } elseif {![string match BUF* $feeder_cell]} {
    error "the clock mux is not fed from the divider through buffers and inverters"
  }
  set feeder [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $feeder]/A]] \
    -filter "direction == output"]]
}
if {$inversions % 2} {
  error "the clock mux is fed from the divider through an odd number of inverters"
}
if {[get_full_name [get_nets -of_objects $inverter_input]] ne [get_full_name $divider_output]} {
  disconnect_pin [get_nets -of_objects $inverter_input] $inverter_input
  connect_pin $divider_output $inverter_input
}
replace_cell $divider_flop SDFHx3_ASAP7_75t_L
replace_cell $inverter INVx3_ASAP7_75t_L
replace_cell [get_cells u_clock_mux.u_mux] AO22x2_ASAP7_75t_L
replace_cell [get_cells u_clock_mux.u_buf] BUFx8_ASAP7_75t_L

# MUX SELECT
# Placement leaves the select inverter (test_mode into the mux's B2) where the mux
# stood before it came to the root, and placement repair buffers the wire between.
# In release 1.1 it stood at the die's north-west corner, about 680 um of wire from
# the mux, and sign-off read a 333.7 ps edge on that wire at SS, over the 320 ps
# limit. The inverter is fed from the net at the mux's A2, the buffers between go,
# and it stands beside the mux.
proc driver_cell {net} {
  get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]
}
set test_net [get_nets -of_objects [get_pins u_clock_mux.u_mux/A2]]
set select_net [get_nets -of_objects [get_pins u_clock_mux.u_mux/B2]]
set select_buffers {}
set select_inverter [driver_cell $select_net]
while {[string match BUF* [get_property $select_inverter ref_name]]} {
  lappend select_buffers [get_full_name $select_inverter]
  set select_inverter [driver_cell [get_nets -of_objects [get_pins [get_full_name $select_inverter]/A]]]
}
if {![string match INV* [get_property $select_inverter ref_name]]} {
  error "the clock mux's select is not driven by an inverter through buffers"
}
set select_name [get_full_name $select_inverter]
set feed_net [get_nets -of_objects [get_pins $select_name/A]]
while {[get_full_name $feed_net] ne [get_full_name $test_net]} {
  set feeder [driver_cell $feed_net]
  if {![string match BUF* [get_property $feeder ref_name]]} {
    error "the clock mux's select inverter is not fed from test_mode through buffers"
  }
  lappend select_buffers [get_full_name $feeder]
  set feed_net [get_nets -of_objects [get_pins [get_full_name $feeder]/A]]
}
set select_output [get_nets -of_objects [get_pins $select_name/Y]]
if {[get_full_name $select_output] ne [get_full_name $select_net]} {
  disconnect_pin $select_net [get_pins u_clock_mux.u_mux/B2]
  connect_pin $select_output [get_pins u_clock_mux.u_mux/B2]
}
set select_input [get_nets -of_objects [get_pins $select_name/A]]
if {[get_full_name $select_input] ne [get_full_name $test_net]} {
  disconnect_pin $select_input [get_pins $select_name/A]
  connect_pin $test_net [get_pins $select_name/A]
}
foreach name $select_buffers {
  set output [[[$block findInst $name] findITerm Y] getNet]
  if {[llength [get_pins -of_objects [get_nets [$output getName]] -filter "direction == input"]]} {
    error "$name still drives a load"
  }
  odb::dbInst_destroy [$block findInst $name]
  if {[$output getITermCount] == 0 && [$output getBTermCount] == 0} {
    odb::dbNet_destroy $output
  }
}
replace_cell $select_inverter INVx2_ASAP7_75t_L
puts "clock: mux select inverter $select_name beside the mux, [llength $select_buffers] buffers removed"

# ROOT CELLS
# The divider, its inverter, the mux and the AXI clock buffer stand in a line beside
# the root buffer, and the select inverter a row above the mux.
set step [ord::microns_to_dbu 1.5]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set position [expr {$middle + [ord::microns_to_dbu 2.0]}]
foreach cell [list $divider_flop $inverter [get_cells u_clock_mux.u_mux] [get_cells u_clock_mux.u_buf]] {
  [$block findInst [get_full_name $cell]] setLocation $position $trunk_y
  set position [expr {$position + $step}]
}
lassign [[$block findInst u_clock_mux.u_mux] getLocation] mux_x mux_y
[$block findInst $select_name] setLocation $mux_x [expr {$mux_y + $row_height}]
detailed_placement

# TEST SIDE OF THE MUX
# In shift the AXI registers take clk through the mux's test input. Fed
# straight from the root, they were clocked some 100 ps ahead of the core
# registers there and missed hold into them. A chain of delay buffers makes
# the test input as late as the divided clock at the other input, and the
# shift stage trims it on routed wires.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set divided [get_pins u_clock_mux.u_mux/B1]
set test [get_pins u_clock_mux.u_mux/A1]
for {set count 0} {$count < 12} {incr count} {
  set gap [expr {[get_property $divided arrival_max_rise] - [get_property $test arrival_max_rise]}]
  if {$count > 0 && $gap < 0.5 * $delay} {
    break
  }
  set before [get_property $test arrival_max_rise]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $test -buffer_name clock_test -net_name clock_test_net
  estimate_parasitics -placement
  set delay [expr {[get_property $test arrival_max_rise] - $before}]
}
puts [format "clock: %d delay buffers ahead of the test clock, %.1f ps from the divided clock" $count \
  [expr {[get_property $divided arrival_max_rise] - [get_property $test arrival_max_rise]}]]
detailed_placement

# TREES
# The gated nets and the AXI clock are built first. The taps' trees then see
# the delay behind each clock gate and the tiles' own insertion delay, and
# balance against them.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  # Spare clock gates drive nothing.
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net ne "NULL"} {
    lappend gated_nets [$gated_net getName]
  }
}
set axi_net [get_nets -of_objects [get_pins u_clock_mux.u_buf/Y]]
set tree_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_cells -root_buf BUFx12f_ASAP7_75t_L -apply_ndr none \
  -clk_nets [concat $gated_nets [get_full_name $axi_net]]
clock_tree_synthesis -buf_list $tree_cells -root_buf BUFx12f_ASAP7_75t_L -apply_ndr none \
  -clk_nets [lmap inst [dict values $taps] {get_full_name [output_net $inst]}]

# CHAIN ORDER
restitch_top_chains_by_leaf

# DIVIDER DATA LOADS
# Once the chains are restitched, the divider's data loads (its own feedback,
# axi_phase and the next scan flop, some through the buffer that placement repair
# gave them) go behind a buffer of their own a row above the flop. Hung on the
# clock branch, such a buffer once stood 58 um away and slowed the edge at the
# inverter to 84 ps at SS, over the 80 ps limit.
set divider_output [get_nets -of_objects [get_pins [get_full_name $divider_flop]/QN]]
set data_loads {}
foreach pin [get_pins -of_objects $divider_output -filter "direction == input"] {
  if {[get_full_name $pin] ne [get_full_name $inverter_input]} {
    lappend data_loads $pin
  }
}
if {![llength $data_loads]} {
  error "the divider drives no data load besides the clock mux"
}
lassign [[$block findInst [get_full_name $divider_flop]] getLocation] divider_x divider_y
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $data_loads \
  -location [list [um $divider_x] [um [expr {$divider_y + $row_height}]]] \
  -buffer_name clock_div_data -net_name clock_div_data_net
detailed_placement

# SRAMS ON THE REGISTER TREE
# Each SRAM joins the tree at the leaf of the nearest west cap flop that no
# clock gate stands ahead of.
set west_tap_net [[[$block findInst [get_full_name [dict get $taps west_cap]]] findITerm Y] getNet]
set leaves [free_leaves $west_tap_net]
foreach pin $sram_pins {
  lassign [[$pin getInst] getLocation] x y
  set best ""
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      if {[$iterm getIoType] ne "INPUT" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
  }

  # The SRAM's clock pin is heavy and stands away from the flops, so it gets a
  # buffer of its own beside the pin, fed from the net above the leaf: the
  # buffer takes the leaf buffer's place in the path.
  set leaf_driver [[$best getFirstOutput] getInst]
  set feed [[$leaf_driver findITerm A] getNet]
  $pin connect $feed
  lassign [$pin getAvgXY] found pin_x pin_y
  set sram_name [[$pin getInst] getName]
  set buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins $sram_name/clk] \
    -location [list [um [expr {$pin_x + [ord::microns_to_dbu 2.0]}]] [um $pin_y]] \
    -buffer_name clock_sram -net_name clock_sram_net]
  puts "clock: $sram_name takes [get_full_name $buffer] from [$feed getName]"
}
detailed_placement

# TAP BALANCE
# Each tap's tree is balanced in itself, but the taps differ in load and
# depth. The mean late arrival at each tap's registers (a tile with its own
# tree) is measured, and delay buffers go in ahead of the earlier taps until
# each is within half a buffer of the latest.
read_constraints_behind_tree
estimate_parasitics -placement
balance_taps $taps BUFx4_ASAP7_75t_L
detailed_placement

# REPAIR
# The clock network is held, so that the repairs here and after routing leave
# the balanced tree as it is. Setup is repaired at the slow corner and hold at both. Electrical and hold
# repairs keep to LVT; setup repair may swap a cell to SLVT, since the 5%
# derate on the clock tree costs the spine's running sum some 25 ps.
read_constraints_behind_tree
estimate_parasitics -placement
hold_clock_network
report_insertion [file join $::env(REPORTS_DIR) 4_cts.clock_before_repair.txt]
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
repair_design
unset_dont_use $slvt_cells
repair_timing -setup -skip_pin_swap
set_dont_use $slvt_cells
repair_timing -hold -hold_margin 5 {*}[hold_repair_options]
unset_dont_use $slvt_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage 4_cts
report_stage 4_cts
report_insertion [file join $::env(REPORTS_DIR) 4_cts.clock.txt]
