set stage_input [file join $::env(RESULTS_DIR) 3_place.odb]
source [file join [file dirname [info script]] setup.tcl]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on the macro tree with the tiles and
# clock them well ahead of the top's flops. Their clock pins are taken off
# before the tree and joined to a leaf of the register tree after it.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeram_256x64 fakeram7_256x34}} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

# TREE
# Buffers of the LVT set only; clock wires are estimated on M5, where the
# tree is routed.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -apply_ndr none

proc nearest_flop_clock {inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach other [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return [[$best findITerm CLK] getNet]
}

foreach {pin net} $sram_clocks {
  $pin connect [nearest_flop_clock [$pin getInst]]
}

# PORT BUDGETS
# The budgets follow the tree from here on, so the constraints are read again
# with the tree marked as built.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]

# REPAIR
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

save_stage 4_cts
report_stage 4_cts
