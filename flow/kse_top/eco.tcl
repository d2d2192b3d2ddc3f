set stage_input [file join $::env(RESULTS_DIR) 6_fill.odb]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
read_constraints_behind_tree
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set spef [file join $::env(RESULTS_DIR) 6_final.spef]
set stage 6_final
set refill 1
hold_clock_network

# TILE SITES
# The slice registers stand inside the tiles, whose layouts are frozen here, so
# the slice rule holds at the top while every tile stays locked where the
# floorplan put it. The stage stops if an ECO step has moved or freed one.
proc tile_sites {} {
  set sites {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "kse_tile"} {
      lappend sites [list [$inst getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  if {[llength $sites] != 16} {
    error "eco: [llength $sites] tiles, not 16"
  }
  return [lsort -index 0 $sites]
}
proc check_tile_sites {sites} {
  foreach site $sites now [tile_sites] {
    if {$site ne $now || [lindex $now 3] ni {FIXED LOCKED}} {
      error "eco: tile moved or not locked: $site, now $now"
    }
  }
}
set floorplan_tiles [tile_sites]

# TAPS ON EXTRACTED WIRES
# The taps were balanced on estimated wires. Routed, they spread by some
# 40 ps, well within the skew limit, and they are left as they stand: padding
# every tap to the latest took 29 ps of setup from the running sum between the
# first two column pairs, since a pad comes in steps of a whole buffer, and
# padding a cap moves its port registers or the mean arrival that the port
# budgets count from. The clock nets are held from the tree on, so no repair
# can drift the trunk.
set tables [tile_tree_tables]
foreach cell [lsort [lmap tap [get_cells clock_tap_*] {get_full_name $tap}]] {
  set net [[[$block findInst $cell] findITerm Y] getNet]
  puts [format "eco: tap %s at %.1f ps" $cell [mean_arrival [tap_registers $net] $tables]]
}
lassign [time_routed] setup hold
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup $hold]

# ECO ROUNDS
# A round repairs setup and hold on the extracted wires; hold repair keeps to
# LVT. Sign-off's own extraction read hold at input ports up to 7 ps worse
# than this one, so hold is repaired to 10 ps and a round is run while less
# than 5 ps is left.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set rounds 0
while {($setup < 0 || $hold < 5) && $rounds < 3} {
  incr rounds
  remove_fillers
  set before [cell_snapshot]
  global_route -start_incremental
  repair_timing -setup -skip_pin_swap -setup_margin 5
  set_dont_use $slvt_cells
  repair_timing -hold -hold_margin 10
  unset_dont_use $slvt_cells
  route_changes $before {}
  check_tile_sites $floorplan_tiles
  lassign [time_routed] setup hold
  puts [format "eco: round %d, setup %.1f ps, hold %.1f ps" $rounds $setup $hold]
}

# DIVIDER DATA LOADS
# Besides the inverter into the clock mux, the divider's output feeds its own
# feedback and axi_phase through a buffer that placement repair puts where
# those loads are. Once that buffer stood 58 um from the flop, and the clock
# edge at the inverter reached 84 ps at SS, over the 80 ps limit. The data
# loads get a buffer of their own beside the flop, so the clock branch stays
# a few microns long.
free_clock_network
set divider [get_cells -filter "ref_name =~ SDFH*" u_clock_div.div_q*]
set divider_net [get_nets -of_objects [get_pins [get_full_name $divider]/QN]]
set mux_input [get_nets -of_objects [get_pins u_clock_mux.u_mux/B1]]
set clock_inverter [get_full_name [get_cells -of_objects [get_pins -of_objects $mux_input -filter "direction == output"]]]
set data_loads {}
foreach pin [get_pins -of_objects $divider_net -filter "direction == input"] {
  if {[get_full_name [get_cells -of_objects $pin]] ne $clock_inverter} {
    lappend data_loads $pin
  }
}
if {[llength $data_loads]} {
  remove_fillers
  set before [cell_snapshot]
  global_route -start_incremental
  lassign [[$block findInst [get_full_name $divider]] getLocation] divider_x divider_y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $data_loads \
    -location [list [ord::dbu_to_microns $divider_x] [ord::dbu_to_microns $divider_y]] \
    -buffer_name clock_div_data -net_name clock_div_data_net
  route_changes $before [list [$block findNet [get_full_name $divider_net]]]
  check_tile_sites $floorplan_tiles
}
hold_clock_network
lassign [time_routed] setup hold
puts [format "eco: divider data loads behind their own buffer, setup %.1f ps, hold %.1f ps" $setup $hold]

# CLOCK MUX SELECT
# The mux's select inverter (test_mode into B2) stays where placement put it
# before the tree moved the mux to the root, and placement repair buffered its
# wires on the way. Once the select ran over some 500 um through two buffers,
# and sign-off's extraction read a 334 ps edge at SS at one of them, over the
# 320 ps limit, where the flow's own read less. The inverter now stands beside
# the mux, fed from the test_mode net that drives the mux's A2, and the
# buffers between go.
proc driver_cell {net} {
  get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]
}
set test_net [get_nets -of_objects [get_pins u_clock_mux.u_mux/A2]]
set select_net [get_nets -of_objects [get_pins u_clock_mux.u_mux/B2]]
set select_buffers {}
set select_inverter [driver_cell $select_net]
while {[string match BUF* [get_property $select_inverter ref_name]]} {
  lappend select_buffers $select_inverter
  set select_inverter [driver_cell [get_nets -of_objects [get_pins [get_full_name $select_inverter]/A]]]
}
if {![string match INV* [get_property $select_inverter ref_name]]} {
  error "eco: the clock mux's select is not driven by an inverter through buffers"
}
set inverter_name [get_full_name $select_inverter]
set feed_net [get_nets -of_objects [get_pins $inverter_name/A]]
while {[get_full_name $feed_net] ne [get_full_name $test_net]} {
  set feeder [driver_cell $feed_net]
  if {![string match BUF* [get_property $feeder ref_name]]} {
    error "eco: the clock mux's select inverter is not fed from test_mode through buffers"
  }
  lappend select_buffers $feeder
  set feed_net [get_nets -of_objects [get_pins [get_full_name $feeder]/A]]
}
free_clock_network
remove_fillers
set before [cell_snapshot]
global_route -start_incremental
set inverter_output [get_nets -of_objects [get_pins $inverter_name/Y]]
if {[get_full_name $inverter_output] ne [get_full_name $select_net]} {
  disconnect_pin $select_net [get_pins u_clock_mux.u_mux/B2]
  connect_pin $inverter_output [get_pins u_clock_mux.u_mux/B2]
}
set inverter_input [get_nets -of_objects [get_pins $inverter_name/A]]
if {[get_full_name $inverter_input] ne [get_full_name $test_net]} {
  disconnect_pin $inverter_input [get_pins $inverter_name/A]
  connect_pin $test_net [get_pins $inverter_name/A]
}
set removed_nets {}
foreach buffer $select_buffers {
  foreach net [signal_nets [$block findInst [get_full_name $buffer]]] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
foreach buffer $select_buffers {
  set name [get_full_name $buffer]
  set output [$block findNet [get_full_name [get_nets -of_objects [get_pins $name/Y]]]]
  if {[llength [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"]]} {
    error "eco: $name still drives a load"
  }
  odb::dbInst_destroy [$block findInst $name]
  lappend removed_nets $output
}
foreach net $removed_nets {
  if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
  }
}
replace_cell $select_inverter INVx2_ASAP7_75t_L
lassign [[$block findInst u_clock_mux.u_mux] getLocation] mux_x mux_y
[$block findInst $inverter_name] setLocation $mux_x [expr {$mux_y + [[[lindex [$block getRows] 0] getSite] getHeight]}]
route_changes $before {}
check_tile_sites $floorplan_tiles
hold_clock_network
lassign [time_routed] setup hold
puts [format "eco: clock mux select beside the mux, %d buffers removed, setup %.1f ps, hold %.1f ps" \
  [llength $select_buffers] $setup $hold]

# THRESHOLD RECOVERY
# Setup repair swaps cells to SLVT wherever that gains, and the swaps stay
# once the tree and the routes give slack back: with the hold buffers gone the
# top stood at 25.8% SLVT against the limit of 25%. On the extracted wires,
# SLVT cells go back to their LVT twins, which have the same footprint and
# pins, so no wire changes. The cells with the most slack go first, and a swap
# that leaves less than 30 ps of setup at the cell is undone, which keeps the
# margin that sign-off and a later ECO need.
set before_share [slvt_share]
set swapped [recover_lvt 30.0]
lassign [time_routed] setup hold
puts [format "eco: %d cells back to LVT, SLVT %.1f%% to %.1f%% of the cells, setup %.1f ps, hold %.1f ps" \
  $swapped $before_share [slvt_share] $setup $hold]
check_tile_sites $floorplan_tiles
check_placement -verbose

# RESULTS
save_stage 6_final
write_verilog [file join $::env(RESULTS_DIR) 6_final.v]
report_stage 6_final
report_insertion [file join $reports 6_final.clock.txt]
drt::check_drc -output_file [file join $reports 6_final.drc.rpt]
set channel [open [file join $reports 6_final.drc.rpt]]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set channel [open [file join $reports 6_final.txt] a]
puts $channel [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $channel [format "hold_tns_ps %.1f" [total_negative_slack -min]]
puts $channel "router_violations $violations"
puts $channel "eco_rounds $rounds"
close $channel
