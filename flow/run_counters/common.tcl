set eco_dir [file dirname [info script]]
set top_flow [file join $eco_dir .. kse_top]
source [file join $top_flow setup.tcl]
source [file join $top_flow regions.tcl]
source [file join $top_flow clock_report.tcl]
source [file join $top_flow clock_balance.tcl]
source [file join $top_flow eco_common.tcl]
source [file join $top_flow scan.tcl]
read_constraints_behind_tree

# REPAIR OPTIONS
# Options that keep placed cells in place during repair, from the router's own file.
proc frozen_repair_options {} {
  return {}
}
if {[info exists ::env(ECO_HOOKS)]} {
  source $::env(ECO_HOOKS)
}

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set started [clock seconds]

# TILE SITES
# Every tile must stand where the floorplan put it, locked, after each step.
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

# PLACES OF THE CELLS
# Fill and decap are left out: they are taken out and put back around every edit.
proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_fill $inst]} {
      dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $places
}

# Returns the number of cells that moved; stops on any.
proc check_unmoved {places} {
  set block [ord::get_db_block]
  set moved 0
  dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
      puts "eco: $name moved from $place to [$inst getLocation] [$inst getOrient]"
      incr moved
    }
  }
  if {$moved} {
    error "eco: $moved existing cells moved"
  }
  return $moved
}

# RESOLVED CONSTRAINTS
# The port budgets count from the register that the hand-off's constraint script
# names at each corner, as sign-off counts them. The delays of the session's own
# SDC go first, since a later budget with another reference pin would stand beside
# them.
proc read_resolved_constraints {sdc} {
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  apply_scan_enable
}

# Setup and hold at each corner, each with its own constraints, as
# {slow_setup slow_hold fast_setup fast_hold}; the slow corner's are left loaded.
proc corner_slacks {slow_sdc fast_sdc} {
  read_resolved_constraints $fast_sdc
  set fast [list [worst_slack -max -corner fast] [worst_slack -min -corner fast]]
  read_resolved_constraints $slow_sdc
  list [worst_slack -max -corner slow] [worst_slack -min -corner slow] {*}$fast
}

proc slack_line {label slacks} {
  lassign $slacks slow_setup slow_hold fast_setup fast_hold
  format "%s: setup SS %.1f ps, hold SS %.1f ps, setup FF %.1f ps, hold FF %.1f ps" \
    $label $slow_setup $slow_hold $fast_setup $fast_hold
}

# SCAN CHAINS
# The top's part of each chain, from behind its port's buffers to its tile's scan input.
proc chain_end {chain} {
  set tile [[ord::get_db_block] findInst u_tile_[expr {$chain / 2}]]
  $tile findITerm "scan_in\[[expr {$chain % 2}]\]"
}

proc top_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < 32} {incr chain} {
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set start [[next_scan_pin $port_net [chain_end $chain]] getNet]
    lappend chains [lmap inst [chain_flops $start [chain_end $chain]] {$inst getName}]
  }
  return $chains
}

proc chain_lengths {} {
  lmap chain [top_chains] {llength $chain}
}

# CLOCK EDGES
# The worst edge at every pin of the clock network, and at the clock pins of the
# given new flops, against the constraints' clock-path limit of 80 ps. The stage
# stops on a new flop over the limit. Elsewhere the edge is reported: new wires
# that couple to a clock net can slow an edge that the ECO did not touch (a clock
# gate's output in the west cap went from 71.4 to 87.9 ps), and the project's
# clock check then fails.
proc check_clock_edges {new_flops} {
  set worst {0.0 ""}
  foreach net [clock_network_nets] {
    foreach iterm [$net getITerms] {
      set pin [get_pins [pin_name $iterm]]
      if {[llength $pin]} {
        set edge [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$edge > [lindex $worst 0]} {
          set worst [list $edge [pin_name $iterm]]
        }
      }
    }
  }
  set new_edge 0.0
  foreach inst $new_flops {
    set pin [get_pins [$inst getName]/CLK]
    set new_edge [expr {max($new_edge, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  figure clock_edge_ps [format "%.1f at %s" {*}$worst]
  figure new_flop_clock_edge_ps [format %.1f $new_edge]
  if {$new_edge > 80.0} {
    error [format "eco: a new flop's clock edge is %.1f ps, over the limit of 80 ps" $new_edge]
  }
  if {[lindex $worst 0] > 80.0} {
    puts [format "eco: OVER THE CLOCK-PATH LIMIT: %.1f ps at %s" {*}$worst]
  }
  return [list [lindex $worst 0] $new_edge]
}

# FIGURES
proc figure {name value} {
  set channel [open [file join $::reports $::stage.figures.txt] a]
  puts $channel "$name\t$value"
  close $channel
  puts "eco: $name $value"
}
