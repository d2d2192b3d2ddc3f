# SPARE CELLS
# Clusters of spare gates, scan flops, clock gates and tie cells, placed on
# free sites after the first global placement, so that a change found after
# tape-out can be made in the metal and via layers alone. A level's settings
# give the cluster contents as {kind master count ...}, the most loads of a
# tie cell, and the cover radius.

proc spare_um {value} {
  ord::dbu_to_microns $value
}

proc spare_box_contains {box x y} {
  lassign $box x1 y1 x2 y2
  expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}
}

proc spare_box_overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# OBSTACLES
# Macros and hardened blocks, with a halo, keep clusters out. Near a cluster,
# so do the cells that the placer may not move: taps and slice registers.
proc spare_blocks {halo} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  return $boxes
}

proc spare_fixed_near {x y reach} {
  set boxes {}
  set area [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] || ![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[spare_box_overlaps $cell $area]} {
      lappend boxes $cell
    }
  }
  return $boxes
}

# Row area of a region: points of its rows that lie outside every keep-out.
proc spare_free_point {x y keepouts} {
  foreach box $keepouts {
    if {[spare_box_contains $box $x $y]} {
      return 0
    }
  }
  return 1
}

# COVER
# Each region is a box of rows. A grid of cluster centres is laid over it,
# with the fewest rows and then columns whose cells have a half-diagonal
# within the radius, and each centre that falls in a keep-out moves to the
# nearest free point. A sample of the row area outside the blocks, at 2 um,
# is then checked, and any point left beyond the radius gets a centre of its
# own. Keep-outs hold no centre, but their cells must be covered too.
proc spare_cover {regions keepouts blocks radius} {
  set step [ord::microns_to_dbu 2.0]
  set centres {}
  foreach {name box} $regions {
    lassign $box x1 y1 x2 y2
    set width [expr {$x2 - $x1}]
    set height [expr {$y2 - $y1}]
    set rows [expr {max(1, int(ceil($height / (2.0 * $radius * 0.95))))}]
    set half_height [expr {$height / (2.0 * $rows)}]
    set reach [expr {sqrt(max(0.0, $radius * $radius - $half_height * $half_height))}]
    set columns [expr {max(1, int(ceil($width / (2.0 * $reach))))}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round($x1 + ($column + 0.5) * $width / $columns)}]
        set y [expr {round($y1 + ($row + 0.5) * $height / $rows)}]
        set point [spare_nearest_free $x $y $box $keepouts $step]
        if {$point ne ""} {
          lappend centres [list $name {*}$point]
        }
      }
    }
  }

  foreach {name box} $regions {
    lassign $box x1 y1 x2 y2
    for {set y [expr {$y1 + $step / 2}]} {$y < $y2} {incr y $step} {
      for {set x [expr {$x1 + $step / 2}]} {$x < $x2} {incr x $step} {
        if {![spare_free_point $x $y $blocks]} {
          continue
        }
        set covered 0
        foreach centre $centres {
          lassign $centre - cx cy
          if {hypot($x - $cx, $y - $cy) <= $radius} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          set point [spare_nearest_free $x $y $box $keepouts $step]
          if {$point ne ""} {
            lappend centres [list $name {*}$point]
          }
        }
      }
    }
  }
  return $centres
}

proc spare_nearest_free {x y box keepouts step} {
  lassign $box x1 y1 x2 y2
  if {[spare_free_point $x $y $keepouts]} {
    return [list $x $y]
  }
  for {set ring 1} {$ring < 200} {incr ring} {
    set best ""
    set best_distance 0
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      foreach dy [list -$ring $ring] {
        foreach {px py} [list [expr {$x + $dx * $step}] [expr {$y + $dy * $step}] \
          [expr {$x + $dy * $step}] [expr {$y + $dx * $step}]] {
          if {$px < $x1 || $px > $x2 || $py < $y1 || $py > $y2} {
            continue
          }
          if {[spare_free_point $px $py $keepouts]} {
            set distance [expr {hypot($px - $x, $py - $y)}]
            if {$best eq "" || $distance < $best_distance} {
              set best [list $px $py]
              set best_distance $distance
            }
          }
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

# SITES
# The cluster's cells go on the free sites of the rows nearest its centre,
# row by row outward, alternating east and west of the centre, so that the
# cluster stays a few microns across.
proc spare_rows_near {y count} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
  }
  return [lmap entry [lrange [lsort -integer -index 0 $rows] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

proc spare_site_free {box obstacles} {
  foreach obstacle $obstacles {
    if {[spare_box_overlaps $box $obstacle]} {
      return 0
    }
  }
  return 1
}

proc spare_place {inst row x obstacles_name} {
  upvar 1 $obstacles_name obstacles
  set box [$row getBBox]
  set width [[$inst getMaster] getWidth]
  set cell [list $x [$box yMin] [expr {$x + $width}] [$box yMax]]
  if {$x < [$box xMin] || $x + $width > [$box xMax] || ![spare_site_free $cell $obstacles]} {
    return 0
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  lappend obstacles $cell
  return 1
}

proc spare_place_cluster {insts centre_x centre_y keepouts obstacles_name} {
  upvar 1 $obstacles_name obstacles
  set rows [spare_rows_near $centre_y 8]
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set cursors {}
  foreach row $rows {
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + (($centre_x - $origin) / $site_width) * $site_width}]
    lappend cursors [list $x $x]
  }
  set index 0
  foreach inst $insts {
    set placed 0
    for {set attempt 0} {$attempt < 2 * [llength $rows] && !$placed} {incr attempt} {
      set slot [expr {$index % (2 * [llength $rows])}]
      set row_index [expr {$slot / 2}]
      set east [expr {$slot % 2 == 0}]
      set row [lindex $rows $row_index]
      lassign [lindex $cursors $row_index] west_x east_x
      set width [[$inst getMaster] getWidth]
      for {set step 0} {$step < 400 && !$placed} {incr step} {
        if {$east} {
          set x $east_x
        } else {
          set x [expr {$west_x - $width}]
        }
        set cell [list $x [[$row getBBox] yMin] [expr {$x + $width}] [[$row getBBox] yMax]]
        if {[spare_site_free $cell $keepouts] && [spare_place $inst $row $x obstacles]} {
          set placed 1
          if {$east} {
            set east_x [expr {$x + $width}]
          } else {
            set west_x $x
          }
        } elseif {$east} {
          incr east_x $site_width
        } else {
          incr west_x -$site_width
        }
      }
      lset cursors $row_index [list $west_x $east_x]
      incr index
    }
    if {!$placed} {
      error "spares: no free site for [$inst getName] near [spare_um $centre_x] [spare_um $centre_y]"
    }
  }
}

# CLUSTER
# Spare gates and clock gates get every input on a tie cell, at most
# tie_loads to a tie, and their outputs stay open. Spare flops are clocked by
# the ungated core clock and enabled by the scan enable, so that the tree
# builder takes them as sinks and the chains stitch them; their data input
# is tied. Gates and ties are dont_touch, so no repair sizes or removes them.
proc spare_input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc spare_make_cluster {cluster contents tie_loads clock_net enable_net} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
  set cells {}
  set tie ""
  set tie_count 0
  set loads $tie_loads
  foreach {kind master_name count} $contents {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_${kind}_$index]
      set inputs [spare_input_pins $master]
      if {$kind eq "SDFH"} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $enable_net
        set inputs {D}
      }
      foreach pin $inputs {
        if {$loads >= $tie_loads} {
          set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie$tie_count]
          set tie_net [odb::dbNet_create $block spare_${cluster}_tie${tie_count}_net]
          [$tie findITerm L] connect $tie_net
          lappend cells [list $tie TIE tie]
          incr tie_count
          set loads 0
        }
        [$inst findITerm $pin] connect $tie_net
        incr loads
      }
      lappend cells [list $inst $kind spare]
    }
  }

  foreach cell $cells {
    lassign $cell inst kind
    if {$kind ne "SDFH"} {
      $inst setDoNotTouch 1
    }
    if {$kind eq "TIE"} {
      [[$inst findITerm L] getNet] setDoNotTouch 1
    }
  }
  return $cells
}

# TABLES
proc spare_write_tables {clusters cells} {
  set results $::env(RESULTS_DIR)
  set channel [open [file join $results spare_clusters.tsv] w]
  puts $channel "cluster\tregion\tx_um\ty_um"
  foreach {cluster region x y} $clusters {
    puts $channel [format "%s\t%s\t%.3f\t%.3f" $cluster $region [spare_um $x] [spare_um $y]]
  }
  close $channel

  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set channel [open [file join $results spares.tsv] w]
  puts $channel "instance\tmaster\tkind\trole\tcluster\tx_um\ty_um"
  foreach cell $cells {
    lassign $cell inst kind role cluster
    set box [$inst getBBox]
    puts $channel [format "%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] $kind $role \
      $cluster [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  }
  close $channel
}

# INSERTION
# regions: {name box ...}; keepouts: boxes that no cluster centre or spare
# may take; extra: {cluster region x y contents ...} for clusters placed by
# purpose rather than by the cover.
proc insert_spare_cells {regions keepouts contents tie_loads radius_um clock_net enable_net {extra {}}} {
  set radius [ord::microns_to_dbu $radius_um]
  set blocks [spare_blocks [ord::microns_to_dbu 1.0]]
  set keepouts [concat $keepouts $blocks]

  # A centre keeps 3 um from every keep-out, so that its cluster can spread
  # round it rather than to one side.
  set room [ord::microns_to_dbu 3.0]
  set centre_keepouts [lmap box $keepouts {
    lassign $box x1 y1 x2 y2
    list [expr {$x1 - $room}] [expr {$y1 - $room}] [expr {$x2 + $room}] [expr {$y2 + $room}]
  }]
  set centres [spare_cover $regions $centre_keepouts $blocks $radius]

  set clusters {}
  set placements {}
  set index 0
  foreach centre $centres {
    lassign $centre region x y
    lappend placements [format c%02d $index] $region $x $y $contents
    incr index
  }
  set die [[ord::get_db_block] getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  foreach {cluster region x y cluster_contents} $extra {
    set point [spare_nearest_free $x $y $die_box $centre_keepouts [ord::microns_to_dbu 0.5]]
    if {$point eq ""} {
      error "spares: no room for cluster $cluster near [spare_um $x] [spare_um $y]"
    }
    lappend placements $cluster $region {*}$point $cluster_contents
  }

  set cells {}
  foreach {cluster region x y cluster_contents} $placements {
    set members [spare_make_cluster $cluster $cluster_contents $tie_loads $clock_net $enable_net]
    set obstacles [spare_fixed_near $x $y [ord::microns_to_dbu 15.0]]
    spare_place_cluster [lmap member $members {lindex $member 0}] $x $y $keepouts obstacles
    foreach member $members {
      lappend cells [concat $member $cluster]
    }
    lappend clusters $cluster $region $x $y
  }
  spare_write_tables $clusters $cells

  set kinds {}
  foreach cell $cells {
    dict incr kinds [lindex $cell 1]
  }
  puts "spares: [expr {[llength $clusters] / 4}] clusters, [llength $cells] cells: $kinds"
  return $cells
}
