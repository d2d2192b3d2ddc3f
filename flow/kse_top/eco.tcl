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
# The taps were balanced on estimated wires. Routed, their registers' mean
# arrivals spread over 35 ps at SS (200.3 to 235.2 ps on the release 1.2
# layout), well within the skew limit, and they are left as they stand: padding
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
# LVT. Hold is repaired to 10 ps, and a round is run while less than the aim
# of 5 ps is left. Setup is repaired to 5 ps while it is short of 0 ps, or to
# a grade's own target (eco_setup_target) while it is short of that.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set rounds 0
if {![info exists eco_setup_target]} {
  set eco_setup_target 0
}
set setup_margin [expr {max(5, $eco_setup_target)}]
while {($setup < $eco_setup_target || $hold < 5) && $rounds < 3} {
  incr rounds
  remove_fillers
  set before [cell_snapshot]
  global_route -start_incremental
  repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
  set_dont_use $slvt_cells
  repair_timing -hold -hold_margin 10 {*}[hold_repair_options]
  unset_dont_use $slvt_cells
  route_changes $before {}
  check_tile_sites $floorplan_tiles
  lassign [time_routed] setup hold
  puts [format "eco: round %d, setup %.1f ps, hold %.1f ps" $rounds $setup $hold]
}

# THRESHOLD RECOVERY
# Setup repair swaps cells to SLVT wherever that gains, and the swaps stay
# once the tree and the routes give slack back: on the release 1.2 layout the
# top stands at 17.5% SLVT here against the limit of 25%. On the extracted
# wires, SLVT cells go back to their LVT twins, which have the same footprint
# and pins, so no wire changes (3,933 cells, leaving 4.9%). The cells with the
# most slack go first, and a swap that leaves less than 30 ps of setup at the
# cell is undone, which keeps the margin that sign-off and a later ECO need.
set before_share [slvt_share]
set swapped [recover_lvt 30.0]
lassign [time_routed] setup hold
puts [format "eco: %d cells back to LVT, SLVT %.1f%% to %.1f%% of the cells, setup %.1f ps, hold %.1f ps" \
  $swapped $before_share [slvt_share] $setup $hold]
check_tile_sites $floorplan_tiles
check_placement -verbose

# CLOCK EDGES
# Every clock pin must see an edge of at most 80 ps at SS. A clock gate stands by
# its enable logic, which can be 20 um from the first buffer of its tree, and on
# routed wires its smallest size then drives a slower edge than the tree's
# estimate gave (88 ps at one register unit gate). A gate or buffer of the clock
# network whose net reaches a pin over 75 ps takes the next larger cell of its
# kind and flavour, and its nets are routed again.
set clock_sizes {
  ICGx1 ICGx2  ICGx2 ICGx3  ICGx3 ICGx4  ICGx4 ICGx5
  BUFx2 BUFx4  BUFx4 BUFx8  BUFx8 BUFx12f  BUFx12f BUFx16f
}
proc clock_edge_drivers {limit} {
  set drivers {}
  foreach net [clock_network_nets] {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= $limit} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend drivers [list [$iterm getInst] $worst]
      }
    }
  }
  return $drivers
}
set resized 0
set before [cell_snapshot]
foreach driver [clock_edge_drivers 75.0] {
  lassign $driver inst worst
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+x[0-9a-z]+)_ASAP7_75t_(L|SL)$} $master -> size flavour]} {
    continue
  }
  if {![dict exists $clock_sizes $size]} {
    puts [format "eco: %s (%s) drives a %.1f ps clock edge and has no larger size" [$inst getName] $master $worst]
    continue
  }
  set larger [[ord::get_db] findMaster [dict get $clock_sizes $size]_ASAP7_75t_$flavour]
  $inst swapMaster $larger
  incr resized
  puts [format "eco: %s from %s to %s for a %.1f ps clock edge" [$inst getName] $master [$larger getName] $worst]
}
if {$resized} {
  remove_fillers
  global_route -start_incremental
  route_changes $before {}
  check_tile_sites $floorplan_tiles
  lassign [time_routed] setup hold
  puts [format "eco: %d clock drivers resized, setup %.1f ps, hold %.1f ps, worst clock edge %.1f ps" $resized \
    $setup $hold [tcl::mathfunc::max 0.0 {*}[lmap driver [clock_edge_drivers 0.0] {lindex $driver 1}]]]
}

# CLOCK PORT WIRE
# The clock port's net runs 96 um from the pin up the middle channel to the root
# buffer. The route stage's rule widens it on M7, but the router may still take
# the run on M5: in one layout of the grade top the root's input then saw a
# 119.9 ps edge at SS. Where the net reaches its pin over 75 ps, it loses its
# wire and is routed again on M6 and M7 alone, from which the router reaches the
# root's pin with a short stack of vias.
set clock_port [get_full_name [lindex [get_property [get_clocks core_clk] sources] 0]]
set port_net [[$block findBTerm $clock_port] getNet]
set port_worst 0.0
foreach pin [get_pins -quiet -of_objects [get_nets [$port_net getName]] -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew] && $slew > $port_worst} {
    set port_worst $slew
  }
}
if {$port_worst > 75.0} {
  global_route -start_incremental
  odb::dbWire_destroy [$port_net getWire]
  set_routing_layers -signal M6-M7 -clock M6-M7
  global_route -end_incremental
  detailed_route -output_drc [file join $reports $stage.drc.rpt] \
    -bottom_routing_layer M6 -top_routing_layer M7 -verbose 1
  set_routing_layers -signal $route_layers -clock $route_layers
  lassign [time_routed] setup hold
  set now 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$port_net getName]] -filter "direction == input"] {
    set now [expr {max($now, [get_property $pin slew_max])}]
  }
  puts [format "eco: clock port net %s routed on M6 and M7, edge %.1f to %.1f ps, setup %.1f ps, hold %.1f ps" \
    [$port_net getName] $port_worst $now $setup $hold]
}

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
