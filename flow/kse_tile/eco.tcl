set ::clock_tree_built 1
set stage_input [file join $::env(RESULTS_DIR) 6_fill.odb]
source [file join [file dirname [info script]] setup.tcl]
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# PARASITICS
# Sign-off's own SPEF files, one a corner in ECO_PARASITICS (CORNER.spef), where a run has
# left them and they are given; else the router's extraction.
proc time_routed {} {
  if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner [file join $::env(ECO_PARASITICS) $corner.spef]
    }
  } else {
    read_extraction 6_eco
  }
  list [worst_slack -max] [worst_slack -min]
}

# Nets on the pins of a cell, supplies aside.
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# ECO ROUNDS
# A round runs while setup or hold is under its target (ECO_SETUP_TARGET, ECO_HOLD_TARGET,
# 0 ps unless given), which can be raised where sign-off reads a few ps less than the router.
# It takes out the fill, repairs setup at the slow corner and hold at the fast one, and
# legalizes only what the repair added or resized: every other cell is locked. Nets whose
# pins were added, resized or moved lose their wires and are routed again.
set setup_target [expr {[info exists ::env(ECO_SETUP_TARGET)] ? $::env(ECO_SETUP_TARGET) : 0}]
set hold_target [expr {[info exists ::env(ECO_HOLD_TARGET)] ? $::env(ECO_HOLD_TARGET) : 0}]
set setup_margin [expr {max($setup_margin, $setup_target)}]
set hold_margin [expr {max($hold_margin, $hold_target)}]
set rounds 0
lassign [time_routed] setup hold
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup $hold]
while {($setup < $setup_target || $hold < $hold_target) && $rounds < 3} {
  incr rounds
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
  }
  # The slice rule gates every round: a register moved more than 2 um from its
  # site, or out of bit order, stops the stage here.
  check_slice_sites [file join $::env(RESULTS_DIR) slices.tsv] 2.0 [file join $reports 6_final.round$rounds.slices.txt]

  set touched [dict create]
  foreach inst $changed {
    foreach net [signal_nets $inst] {
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [file join $reports 6_final.drc.rpt] -verbose 1
  filler_placement $fillers
  global_connect

  lassign [time_routed] setup hold
  puts [format "eco: round %d changed %d cells and %d nets, setup %.1f ps, hold %.1f ps" \
    $rounds [llength $changed] [dict size $touched] $setup $hold]
}

global_connect
check_cell_placement [file join $reports 6_final.placement.txt]
check_slice_sites [file join $::env(RESULTS_DIR) slices.tsv] 2.0 [file join $reports 6_final.slices.txt]
check_supply_pins

# RESULTS
# The kit has one set of extraction rules, so the three corners' files hold the same
# parasitics; each corner's timing comes from its libraries.
save_stage 6_final
write_verilog [file join $::env(RESULTS_DIR) 6_final.v]
extract_routed [file join $::env(RESULTS_DIR) 6_final_slow.spef]
foreach corner {typ fast} {
  file copy -force [file join $::env(RESULTS_DIR) 6_final_slow.spef] [file join $::env(RESULTS_DIR) 6_final_$corner.spef]
}
read_spef [file join $::env(RESULTS_DIR) 6_final_slow.spef]
report_stage 6_final
report_clock_tree 6_final
report_routing 6_final
set channel [open [file join $reports 6_final.txt] a]
puts $channel "eco_rounds $rounds"
close $channel
