source [file join [file dirname [info script]] .. lib common.tcl]

# The tool's hooks may define the router's options for a route that adds no cell, such as
# antenna repair by wiring alone. By default the router's own options serve.
if {![llength [info procs metal_only_route_options]]} {
  proc metal_only_route_options {} {
    return {}
  }
}

# SCRATCH DESIGN
# Read from the prepared DEF: the router crashes on a design read from the database here.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(CLEAR_ROUTE_DEF)
apply_tool_settings
set block [ord::get_db_block]
set report_base [file join $::env(REPORTS_DIR) 6_route]
set started [clock seconds]

# BRANCHES
# A held net that gains pins keeps its wiring; the new pins go to a net of their own for the
# route, which ends on a pin over the middle of one of the held net's segments.
set channel [open $::env(CLEAR_BRANCHES)]
set branched [dict create]
foreach line [split [string trim [read $channel]] \n] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line \t] parent name layer box pins
  dict set branched $parent [list $box $layer]
  set branch [odb::dbNet_create $block $name]
  foreach pin $pins {
    set position [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$position - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$position - 1}]]]]
    }
    set iterm [$inst findITerm [string range $pin [expr {$position + 1}] end]]
    if {[[$iterm getNet] getName] ne $parent} {
      error "route: $pin is not on $parent"
    }
    $iterm disconnect
    $iterm connect $branch
  }
  set bterm [odb::dbBTerm_create $branch $name]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}$box
  $bpin setPlacementStatus FIRM
}
close $channel

set channel [open $::env(CLEAR_ROUTED_NETS)]
set routed [dict create]
foreach name [split [string trim [read $channel]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name in the prepared DEF"
  }
  if {[$net getWire] ne "NULL"} {
    error "route: net $name still has wiring"
  }
  dict set routed $name $net
}
close $channel
set cells_before [llength [$block getInsts]]

# HELD NETS
# Every other net becomes special, with its wiring as special shapes, so that the router
# treats it as fixed metal and neither moves nor reroutes it.
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[dict exists $routed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "route: $held nets held with $shapes shapes, [dict size $routed] nets to route"

# ROUTE WITHIN M1 TO M4
set_routing_layers -signal M2-M4
global_route
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 -output_drc $report_base.drc.rpt -verbose 1 \
  {*}[metal_only_route_options]

# CHECKS
# Markers at the two ends of a branch's pin, between the branched net, its branch and their
# neighbours, come from the segment split for the route, whose middle stands apart from its
# ends only here. The final stage checks the whole layout again.
proc split_marker {nets box layer} {
  foreach net $nets {
    if {![dict exists $::branched $net]} {
      continue
    }
    lassign [dict get $::branched $net] pin_box pin_layer
    if {$layer ne $pin_layer} {
      continue
    }
    lassign $pin_box x1 y1 x2 y2
    set reach 80
    set ends [expr {$x2 - $x1 > $y2 - $y1 ? [list [list $x1 $y1 $x1 $y2] [list $x2 $y1 $x2 $y2]] \
      : [list [list $x1 $y1 $x2 $y1] [list $x1 $y2 $x2 $y2]]}]
    foreach end $ends {
      lassign $end a1 b1 a2 b2
      lassign $box c1 d1 c2 d2
      if {$c1 <= $a2 + $reach && $a1 - $reach <= $c2 && $d1 <= $b2 + $reach && $b1 - $reach <= $d2} {
        return 1
      }
    }
  }
  return 0
}

set violations 0
set split_markers 0
if {[file exists $report_base.drc.rpt]} {
  set channel [open $report_base.drc.rpt]
  set text [read $channel]
  close $channel
  foreach {- sources x1 y1 x2 y2 layer} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    set nets [lsort -unique [lmap source [regexp -all -inline {net:\S+} $sources] {
      regsub {_branch$} [string range $source 4 end] {}
    }]]
    set box [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
    if {[split_marker $nets $box $layer]} {
      incr split_markers
    } else {
      incr violations
      puts "route: marker at $box on $layer between [join $nets {, }]"
    }
  }
  if {$violations + $split_markers != [regexp -all -line {^\s*violation type} $text]} {
    error "route: markers not read in $report_base.drc.rpt"
  }
}
set antennas [check_antennas -report_file $report_base.antenna.rpt]

# A tie net whose spares were all taken keeps its tie cell alone, and needs no wire.
set unrouted {}
dict for {name net} $routed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
set cells_after [llength [$block getInsts]]
set channel [open $report_base.figures.txt w]
puts $channel "nets_routed\t[dict size $routed]"
puts $channel "nets_held\t$held"
puts $channel "router_violations\t$violations"
puts $channel "split_markers\t$split_markers"
puts $channel "antenna_violations\t$antennas"
puts $channel "cells_added\t[expr {$cells_after - $cells_before}]"
puts $channel "route_seconds\t[expr {[clock seconds] - $started}]"
close $channel
if {[llength $unrouted]} {
  error "route: nets left without wiring: $unrouted"
}
if {$cells_after != $cells_before} {
  error "route: the router added [expr {$cells_after - $cells_before}] cells"
}
if {$violations} {
  error "route: $violations router violations (see $report_base.drc.rpt)"
}
if {$antennas} {
  error "route: $antennas antenna violations (see $report_base.antenna.rpt)"
}
write_def $::env(CLEAR_ROUTED_DEF)
puts "route: [dict size $routed] nets routed within M2 to M4 in [expr {[clock seconds] - $started}] s"
