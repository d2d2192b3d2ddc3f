set stage_input [file join $::env(RESULTS_DIR) 5_route.odb]
set constraints $::env(SHIFT_SDC_FILE)
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
read_constraints_behind_tree
hold_clock_network
set reports $::env(REPORTS_DIR)
set spef [file join $::env(RESULTS_DIR) 5_shift.spef]
set stage 5_shift
set refill 0
set block [ord::get_db_block]

# TEST CLOCK ON ROUTED WIRES
# The delay chain ahead of the mux's test input is sized at placement, on a
# divided branch that repair later shortens. Routed, it clocked the AXI
# registers 50 to 70 ps behind the core registers in shift, and their inputs
# missed hold against the core's mean arrival by up to 38 ps. Buffers of the
# chain are taken out, or added, until the AXI registers' mean late arrival is
# within half a buffer of the core registers' mean.
proc register_entries {net} {
  lsearch -all -inline -index 1 -exact [tap_registers $net] register
}
set axi_registers [register_entries [[[$block findInst u_clock_mux.u_buf] findITerm Y] getNet]]
set core_registers {}
foreach cell [get_cells clock_tap_*] {
  lappend core_registers {*}[register_entries [[[$block findInst [get_full_name $cell]] findITerm Y] getNet]]
}
lassign [time_routed] setup hold
set chain [lsort [lmap cell [get_cells clock_test*] {get_full_name $cell}]]
if {![llength $chain] || ![llength $axi_registers] || ![llength $core_registers]} {
  error "shift: no test clock chain, AXI registers or core registers found"
}
set chain_start [tcl::mathfunc::min {*}[lmap name $chain {get_property [get_pins $name/A] arrival_max_rise}]]
set step [expr {([get_property [get_pins u_clock_mux.u_mux/A1] arrival_max_rise] - $chain_start) / [llength $chain]}]
set gap [expr {[mean_arrival $axi_registers {}] - [mean_arrival $core_registers {}]}]
set count [expr {int(round($gap / $step))}]
puts [format "shift: AXI registers %.1f ps behind the core registers, %d chain buffers of %.1f ps, change %d" \
  $gap [llength $chain] $step [expr {-$count}]]
if {$count != 0} {
  free_clock_network
  remove_fillers
  set before [cell_snapshot]
  global_route -start_incremental
  set touched {}
  if {$count > 0} {
    set removed [lrange $chain 0 [expr {min($count, [llength $chain]) - 1}]]
    set net_names {}
    foreach name $removed {
      foreach pin {A Y} {
        lappend net_names [[[$block findInst $name] findITerm $pin] getNet]
      }
    }
    set net_names [lmap net $net_names {$net getName}]
    remove_buffers {*}$removed
    foreach name $net_names {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        lappend touched $net
      }
    }
  } else {
    for {set i 0} {$i < -$count} {incr i} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins u_clock_mux.u_mux/A1] \
        -buffer_name clock_test -net_name clock_test_net
    }
  }
  hold_clock_network
  route_changes $before $touched
  lassign [time_routed] setup hold
  set gap [expr {[mean_arrival $axi_registers {}] - [mean_arrival $core_registers {}]}]
  puts [format "shift: AXI registers now %.1f ps behind the core registers" $gap]
}

# SHIFT MODE HOLD
# The other stages time the functional mode. In shift, the AXI registers take
# clk through the mux's test input, and the functional ports are timed
# against the core clock, so some of their hold checks exist only here. They
# are repaired on the routed wires before the fill, keeping to LVT.
puts [format "shift: before, setup %.1f ps, hold %.1f ps" $setup $hold]
if {$hold < 5} {
  set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
  set before [cell_snapshot]
  global_route -start_incremental
  set_dont_use $slvt_cells
  repair_timing -hold -hold_margin 10 {*}[hold_repair_options]
  unset_dont_use $slvt_cells
  route_changes $before {}
  lassign [time_routed] setup hold
  puts [format "shift: after, setup %.1f ps, hold %.1f ps" $setup $hold]
}
file delete $spef

save_stage 5_shift
