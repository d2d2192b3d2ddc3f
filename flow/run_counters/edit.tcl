set stage_input [file join $::env(RESULTS_DIR) 6_base.odb]
source [file join [file dirname [info script]] common.tcl]
set spef [file join $::env(RESULTS_DIR) 6_edit.spef]
set stage 6_edit
set refill 1
file delete [file join $reports 6_edit.figures.txt]

# TIMING OF THE RELEASE
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_BASE_SPEF)
}
set base_slacks [corner_slacks $::env(ECO_BASE_SLOW_SDC) $::env(ECO_BASE_FAST_SDC)]
puts [slack_line "eco: release" $base_slacks]
figure release_slacks $base_slacks
set floorplan_tiles [tile_sites]
set chains_before [top_chains]
set clock_cells [dict create]
foreach net [clock_network_nets] {
  foreach iterm [$net getITerms] {
    dict set clock_cells [[$iterm getInst] getName] 1
  }
}

# START OF THE EDIT
remove_fillers
set before [cell_snapshot]
set places [cell_places]
set channel [open [file join $::env(RESULTS_DIR) 6_base.places] w]
puts $channel $places
close $channel
global_route -start_incremental

# PLAN
# The lines of the plan: new registers, the gates of the rebuilt cones and the
# endpoints that move onto them (flow/run_counters/cones.py).
set channel [open $::env(ECO_PLAN)]
set plan [split [string trim [read $channel]] \n]
close $channel

# The database keeps the brackets of a name escaped.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set registers [lindex [split [plain_name $inst] \$] 0] $inst
  }
}

# Every register of the database must be in the reference by name.
set reference_registers [dict create]
foreach line $plan {
  if {[lindex $line 0] eq "reference_registers"} {
    foreach name [lindex $line 1] {
      dict set reference_registers $name 1
    }
  }
}
set missing [lmap name [dict keys $registers] {expr {[dict exists $reference_registers $name] ? [continue] : $name}}]
if {![dict size $reference_registers] || [llength $missing]} {
  error "eco: [llength $missing] registers of the database are not in the reference, such as [lindex $missing 0]"
}

set eco_nets [dict create]
proc plan_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    net {
      if {![dict exists $::eco_nets $name]} {
        if {[$block findNet [db_name $name]] ne "NULL"} {
          error "eco: net $name is already in the database"
        }
        dict set ::eco_nets $name [odb::dbNet_create $block [db_name $name]]
      }
      return [dict get $::eco_nets $name]
    }
    register {
      if {![dict exists $::registers $name]} {
        error "eco: cone leaf register $name is not in the database"
      }
      set iterm [[dict get $::registers $name] findITerm $pin]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: cone leaf port $name is not in the database"
      }
      return [$bterm getNet]
    }
    pin {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "eco: cone leaf pin $name/$pin is not in the database"
      }
      set iterm [$inst findITerm $pin]
    }
    default {
      error "eco: plan reference $reference not read"
    }
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco: cone leaf $name/$pin has no net"
  }
  return $net
}

# A net that an earlier stage held against repair is freed for the connection and held again.
proc join_net {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc new_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name"
  }
  return $master
}

# NEW REGISTERS
# Scan twins of the reference's flops, under the reference's names, which sign-off's
# equivalence pairs with the RTL.
set new_registers {}
set clock_sources [dict create]
foreach line $plan {
  if {[lindex $line 0] ne "register"} {
    continue
  }
  lassign $line - name master data output source sibling
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> drive flavour]} {
    error "eco: register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [new_master SDFHx${drive}_$flavour] [db_name $name]]
  join_net [$inst findITerm D] [plan_net $data]
  join_net [$inst findITerm QN] [plan_net $output]
  lappend new_registers $inst
  dict set clock_sources [$inst getName] [list {*}$source $sibling]
}

# CONE GATES
set new_gates {}
foreach line $plan {
  if {[lindex $line 0] ne "gate"} {
    continue
  }
  lassign $line - name master connections
  set inst [odb::dbInst_create $block [new_master $master] [db_name $name]]
  foreach {pin reference} $connections {
    join_net [$inst findITerm $pin] [plan_net $reference]
  }
  lappend new_gates $inst
}

# ENDPOINTS
# Each changed endpoint leaves its old net for the output of its new cone.
set old_nets {}
set endpoints 0
foreach line $plan {
  if {[lindex $line 0] ne "endpoint"} {
    continue
  }
  lassign $line - kind name pin reference
  switch $kind {
    register {
      if {![dict exists $registers $name]} {
        error "eco: endpoint register $name is not in the database"
      }
      set iterm [[dict get $registers $name] findITerm $pin]
    }
    clock_gate - macro {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        error "eco: endpoint $name is not in the database"
      }
      set iterm [$inst findITerm $pin]
    }
    default {
      error "eco: endpoint $kind $name is not handled"
    }
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  join_net $iterm [plan_net $reference]
  if {$old ne "NULL"} {
    lappend old_nets [$old getName]
  }
  incr endpoints
}
figure endpoints_moved $endpoints

# SWEEP
# Gates and repair buffers of the old cones that drive nothing any more go, one
# level after the other. Registers, clock gates, the clock network, blocks, fill
# and tie cells that still drive something stay.
proc loads_of {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

proc removable {inst} {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [regexp {^(SDFH|DFF|ICG|FILLER|DECAP|TAPCELL)} $master]} {
    return 0
  }
  if {[dict exists $::clock_cells [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

set removed {}
set reroute [dict create]
set pending $old_nets
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  dict set reroute $name 1
  if {[loads_of $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![removable $inst]} {
      continue
    }
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$other getIoType] eq "OUTPUT"} {
        $other disconnect
        if {![llength [$other_net getITerms]] && ![llength [$other_net getBTerms]]} {
          odb::dbNet_destroy $other_net
        }
      } else {
        lappend pending [$other_net getName]
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
figure cells_removed [llength $removed]
set channel [open [file join $reports 6_edit.removed.txt] w]
foreach entry [lsort -index 0 $removed] {
  puts $channel [join $entry \t]
}
close $channel

# PLACEMENT
# Each new cell starts at the mean place of the cells that drive its inputs and
# of those that its outputs drive, new ones included once they have a place; a
# few passes let the new cells settle between their placed neighbours.
set new_cells [concat $new_registers $new_gates]
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A new register of one named sibling, such as stall_q beside out_valid_q, stands
# at that sibling, whose clock leaf it joins.
set targets [dict create]
set anchored [dict create]
foreach inst $new_registers {
  set sibling [lindex [dict get $clock_sources [$inst getName]] 2]
  if {[string first * $sibling] < 0} {
    if {![dict exists $registers $sibling]} {
      error "eco: sibling register $sibling of [$inst getName] is not in the database"
    }
    dict set targets [$inst getName] [center [dict get $registers $sibling]]
    dict set anchored [$inst getName] 1
  }
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $anchored [$inst getName]]} {
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set output [expr {[$iterm getIoType] eq "OUTPUT"}]
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ($output == ([$other getIoType] eq "OUTPUT"))} {
          continue
        }
        if {[dict exists $targets [$neighbour getName]]} {
          lappend points [dict get $targets [$neighbour getName]]
        } elseif {[$neighbour getPlacementStatus] in {PLACED LOCKED FIXED FIRM}} {
          lappend points [center $neighbour]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $points]} {
      set x [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]
      set y [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
      dict set targets [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $targets [$inst getName]]} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  lassign [dict get $targets [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# DENSITY AROUND THE NEW CELLS
# Cell area against row area in a window 10 um beyond the new cells of each unit,
# before the new cells go in and after.
proc overlap_area {box x0 y0 x1 y1} {
  set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
  set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
  expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

proc window_use {box} {
  lassign $box x0 y0 x1 y1
  set rows 0.0
  foreach row [[ord::get_db_block] getRows] {
    set rows [expr {$rows + [overlap_area [$row getBBox] $x0 $y0 $x1 $y1]}]
  }
  set used 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] || [is_fill $inst] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set used [expr {$used + [overlap_area [$inst getBBox] $x0 $y0 $x1 $y1]}]
  }
  expr {$rows > 0 ? 100.0 * $used / $rows : 100.0}
}

set units [dict create]
foreach inst $new_cells {
  set name [regsub {^eco_} [$inst getName] {}]
  dict lappend units [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}] $inst
}
set margin [ord::microns_to_dbu 10]
set windows [dict create]
dict for {unit insts} $units {
  set xs [lmap inst $insts {lindex [center $inst] 0}]
  set ys [lmap inst $insts {lindex [center $inst] 1}]
  dict set windows $unit [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

# LEGAL SITES
# Every existing cell is locked, so only the new cells take sites.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set without [dict create]
dict for {unit box} $windows {
  foreach inst $new_cells {
    $inst setPlacementStatus NONE
  }
  dict set without $unit [window_use $box]
  foreach inst $new_cells {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 1]
  }
}
check_unmoved $places
set displacements {}
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] x y
  lassign [center $inst] cx cy
  lappend displacements [ord::dbu_to_microns [expr {abs($cx - $x) + abs($cy - $y)}]]
}
dict for {unit box} $windows {
  lassign $box x0 y0 x1 y1
  figure "density_$unit" [format "%.1f%% before, %.1f%% after, window %.1f x %.1f um" [dict get $without $unit] \
    [window_use $box] [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]]]
}
figure displacement_um [format "mean %.2f, max %.2f" \
  [expr {[tcl::mathop::+ {*}$displacements] / [llength $displacements]}] [tcl::mathfunc::max {*}$displacements]]

# CLOCK
# Each new register joins a leaf of the tree below its clock in the reference
# (the clock port's free leaves, or those below the same clock gate) that clocks
# the registers that the plan names for it, such as the leaf of out_valid_q for
# stall_q. Only leaves whose every load is the clock pin of a flop or of a clock
# gate are taken, which leaves out the SRAMs, the tiles, the divider, the clock
# mux and the shift delay chain. The nearest leaf buffer wins while the leaf's
# edge stays under 72 ps at SS, as estimated from its edge on the release's
# wires with 2.5 ps for each new flop and 0.6 ps for each um of a new flop's
# distance beyond 5 um, and with at most 16 new flops a leaf. Joined to the
# nearest leaf alone, 24 and 26 flops went onto two leaves of the west cap, whose
# edges rose to 88 and 100 ps against the clock-path limit of 80 ps. The
# register unit's ungated flops sit on five leaves, which took 65 of the 69 new
# flops up to 85 ps, so once those are full the nearest other leaves of the same
# clock take the rest. No clock buffer is added.
set leaf_limit 16
set leaf_edge_ps 72.0
set edge_per_flop_ps 2.5
set edge_per_um_ps 0.6
proc leaf_edge {net} {
  set edge 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set edge [expr {max($edge, [get_property [get_pins [pin_name $iterm]] slew_max_rise])}]
    }
  }
  return $edge
}

proc clocks_flops_alone {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && !([regexp {^(SDFH|ICG)} [[[$iterm getInst] getMaster] getName]]
        && [[$iterm getMTerm] getName] eq "CLK")} {
      return 0
    }
  }
  return 1
}

proc clocks_any {net pattern} {
  set expression "^[join [lmap part [split $pattern *] {regsub -all {[].[$^\\()+?{}|]} $part {\\&}}] .*]\$"
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [regexp $expression [lindex [split [plain_name [$iterm getInst]] \$] 0]]} {
      return 1
    }
  }
  return 0
}

set grown_leaves [dict create]
set leaf_edges [dict create]
foreach inst $new_registers {
  lassign [dict get $clock_sources [$inst getName]] kind source sibling
  if {$kind eq "port"} {
    set root [[$block findBTerm $source] getNet]
  } else {
    set gate [$block findInst [db_name $source]]
    if {$gate eq "NULL"} {
      error "eco: clock gate $source of [$inst getName] is not in the database"
    }
    set root [[$gate findITerm GCLK] getNet]
  }
  if {![info exists leaves($root)]} {
    set leaves($root) [lsearch -all -inline -not -exact [lmap leaf [free_leaves $root] {
      expr {[clocks_flops_alone $leaf] ? $leaf : ""}}] ""]
  }
  lassign [center $inst] x y
  set candidates {}
  set reachable {}
  # A register of one named sibling takes that sibling's leaf; one of many takes
  # any of their leaves within the estimate, or else another leaf of its clock.
  set exact [expr {[string first * $sibling] < 0}]
  foreach any [expr {$exact ? {0} : {0 1}}] {
    foreach leaf $leaves($root) {
      set name [$leaf getName]
      set taken [expr {[dict exists $grown_leaves $name] ? [llength [dict get $grown_leaves $name]] : 0}]
      if {$taken >= $leaf_limit || (!$any && ![clocks_any $leaf $sibling])} {
        continue
      }
      if {![dict exists $leaf_edges $name]} {
        dict set leaf_edges $name [leaf_edge $leaf]
      }
      foreach iterm [$leaf getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          lassign [center [$iterm getInst]] dx dy
          set distance [expr {abs($dx - $x) + abs($dy - $y)}]
          set reach [expr {max(0.0, [ord::dbu_to_microns $distance] - 5.0)}]
          if {!$any} {
            lappend reachable [list $distance $leaf]
          }
          if {$exact || [dict get $leaf_edges $name] + $edge_per_flop_ps * ($taken + 1) + $edge_per_um_ps * $reach
              < $leaf_edge_ps} {
            lappend candidates [list $distance $leaf]
          }
        }
      }
    }
    if {[llength $candidates]} {
      break
    }
  }

  # A register whose own leaves are all full takes the nearest of them whatever
  # the estimate; the edge is checked on the routed wires.
  if {![llength $candidates]} {
    set candidates $reachable
  }
  if {![llength $candidates]} {
    error "eco: no clock leaf of $sibling with room for [$inst getName]"
  }
  lassign [lindex [lsort -integer -index 0 $candidates] 0] distance leaf
  join_net [$inst findITerm CLK] $leaf
  dict lappend grown_leaves [$leaf getName] $inst
  puts [format "eco: %s on clock leaf %s of %s, %.1f um from its buffer" [$inst getName] [$leaf getName] \
    $sibling [ord::dbu_to_microns $distance]]
}
figure clock_leaves_grown [dict size $grown_leaves]

# SCAN
# The new flops of one clock leaf go in as one run, ahead of the chain successor
# of the scan flop on the same leaf that is nearest to them, and take that
# flop's scan enable. The successor's scan input moves to the run's last output,
# and the run's first scan input takes the successor's old net, so that hold
# buffers on the way stay. A run never follows a synchronizer's first stage.
set chain_of [dict create]
for {set chain 0} {$chain < 32} {incr chain} {
  foreach name [lindex $chains_before $chain] {
    dict set chain_of $name $chain
  }
}
dict for {leaf_name members} $grown_leaves {
  set members [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} $members]
  set xs [lmap inst $members {lindex [center $inst] 0}]
  set ys [lmap inst $members {lindex [center $inst] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set candidates {}
  foreach iterm [[$block findNet $leaf_name] getITerms] {
    set flop [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || [lsearch -exact $members $flop] >= 0 || [is_first_stage $flop]
        || ![dict exists $chain_of [$flop getName]]} {
      continue
    }
    lassign [center $flop] fx fy
    lappend candidates [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop [dict get $chain_of [$flop getName]]]
  }
  if {![llength $candidates]} {
    error "eco: no scan flop of a top chain on clock leaf $leaf_name"
  }
  lassign [lindex [lsort -integer -index 0 $candidates] 0] - flop chain
  set successor [next_scan_pin [[$flop findITerm QN] getNet] [chain_end $chain]]
  set previous [$successor getNet]
  set held [$previous isDoNotTouch]
  $previous setDoNotTouch 0
  $successor disconnect
  $previous setDoNotTouch $held
  foreach inst $members {
    join_net [$inst findITerm SI] $previous
    join_net [$inst findITerm SE] [[$flop findITerm SE] getNet]
    set previous [[$inst findITerm QN] getNet]
  }
  join_net $successor $previous
  puts "eco: [llength $members] flops of leaf $leaf_name into chain $chain after [$flop getName], ahead of [pin_name $successor]"
}
set chains_after [chain_lengths]
for {set chain 0} {$chain < 32} {incr chain} {
  set length [llength [lindex $chains_before $chain]]
  if {[lindex $chains_after $chain] != $length} {
    figure "chain_$chain" "$length to [lindex $chains_after $chain] top flops"
  }
}

# CONNECTIONS
# Every input of a new cell, and every pin of a new register, must have a net.
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set needed [expr {[$iterm getIoType] ne "OUTPUT" || [lsearch -exact $new_registers $inst] >= 0}]
    if {$needed && [$iterm getNet] eq "NULL"} {
      error "eco: [pin_name $iterm] is not connected"
    }
  }
}
figure cells_added [llength $new_cells]
figure registers_added [llength $new_registers]
figure new_cells [lsort [lmap inst $new_cells {$inst getName}]]
figure removed_cells [lsort -index 0 $removed]

# ROUTING
# The clock network is held, except the leaves that gained a register.
hold_clock_network
dict for {name -} $grown_leaves {
  [$block findNet $name] setDoNotTouch 0
}
set extra {}
dict for {name -} $reroute {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend extra $net
  }
}
set touched [dict create]
foreach net $extra {
  dict set touched [$net getName] $net
}
foreach inst $new_cells {
  foreach net [signal_nets $inst] {
    dict set touched [$net getName] $net
  }
}
figure nets_rerouted [dict size $touched]

route_changes $before $extra
set channel [open [file join $reports 6_edit.drc.rpt]]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
figure router_violations $violations
if {$violations} {
  error "eco: $violations router violations after the edit"
}
check_unmoved $places
check_tile_sites $floorplan_tiles
check_placement -verbose
check_clocked_registers func

# RESULTS
save_stage 6_edit
write_verilog [file join $::env(RESULTS_DIR) 6_edit.v]
time_routed
check_clock_edges $new_registers
dict for {name members} $grown_leaves {
  set net [$block findNet $name]
  set edge 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set edge [expr {max($edge, [get_property [get_pins [pin_name $iterm]] slew_max_rise])}]
    }
  }
  figure "leaf_$name" [format "%d new of %d loads, edge %.1f ps" [llength $members] \
    [expr {[llength [$net getITerms]] - 1}] $edge]
}
set edit_slacks [corner_slacks $::env(ECO_BASE_SLOW_SDC) $::env(ECO_BASE_FAST_SDC)]
puts [slack_line "eco: after the edit, on the release's references" $edit_slacks]
figure edit_slacks $edit_slacks
figure edit_seconds [expr {[clock seconds] - $started}]
