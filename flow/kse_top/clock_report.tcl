# TILE TREE
# The tile's timing view gives the delay of its own tree from the clk pin to
# its registers as max_clock_tree_path (and min_) tables over the pin's slew.
# The table of the first view among LIB_FILES that holds the tile is read
# here, so that insertion can be counted to the tile's registers.
proc tile_tree_tables {} {
  foreach lib $::env(LIB_FILES) {
    if {[string match *kse_tile* [file tail $lib]]} {
      set channel [open $lib]
      set text [read $channel]
      close $channel
      set tables {}
      foreach kind {max min} {
        set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*\\u007b\\s*values\\(\"(\[^\"\]*)\"\\)"
        if {![regexp $pattern $text -> template values]} {
          error "no ${kind}_clock_tree_path in $lib"
        }
        regexp "lu_table_template\\($template\\)\\s*\\u007b\[^\\u007d\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> index
        dict set tables $kind [list [split $index ,] [split $values ,]]
      }
      return $tables
    }
  }
  error "no timing view of the tile among the libraries"
}

proc table_value {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# CLOCK TREE REPORT
# Late arrival at the slow corner at every register clock pin, grouped by
# clock and by the part of the die that the pin lies in. A tile's pin counts
# with its own tree, from the view's table at the pin's slew, so that the
# rows give the insertion delay up to every register of both levels. The
# divider flop is shown apart, since it is clocked ahead of the rest on
# purpose.
proc die_part {x} {
  set columns [tile_columns]
  if {$x < [lindex [dict get $columns 0] 0]} {
    return west_cap
  }
  if {$x > [lindex [dict get $columns 7] 1]} {
    return east_cap
  }
  for {set column 0} {$column < 7} {incr column} {
    if {$x < [lindex [dict get $columns $column] 1] + [ord::microns_to_dbu 3.2]} {
      return pair_[expr {$column / 2}]
    }
  }
  return pair_3
}

proc report_insertion {file} {
  set tables [tile_tree_tables]
  set rows {}
  set domains {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      set pin_name CLK
      set kind flop
    } elseif {[string match fakeram* $master]} {
      set pin_name clk
      set kind sram
    } elseif {$master eq "kse_tile"} {
      set pin_name clk
      set kind tile
    } else {
      continue
    }
    set pin [get_pins -quiet [get_full_name [get_cells [string map {\\ {}} [$inst getName]]]]/$pin_name]
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
      set clock none
    } else {
      set clock [get_name [lindex $clocks 0]]
    }
    set arrival [get_property $pin arrival_max_rise]
    set late $arrival
    set early $arrival
    if {$kind eq "tile"} {
      set slew [get_property $pin slew_max_rise]
      set late [expr {$arrival + [table_value [dict get $tables max] $slew]}]
      set early [expr {$arrival + [table_value [dict get $tables min] $slew]}]
    }
    if {[string match u_clock_div.div_q* [$inst getName]]} {
      set part divider
    } else {
      lassign [$inst getLocation] x y
      set part [die_part $x]
      set key $clock
      if {![dict exists $domains $key]} {
        dict set domains $key [list 1e9 -1e9 0.0 0]
      }
      lassign [dict get $domains $key] low high sum count
      if {$kind eq "flop"} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
      dict set domains $key [list [expr {min($low, $early)}] [expr {max($high, $late)}] $sum $count]
    }
    set key [list $clock $part $kind]
    if {![dict exists $rows $key]} {
      dict set rows $key [list 1e9 -1e9 0]
    }
    lassign [dict get $rows $key] low high count
    dict set rows $key [list [expr {min($low, $early)}] [expr {max($high, $late)}] [incr count]]
  }

  set channel [open $file w]
  puts $channel "Late arrival at the slow corner, ps; tiles count their own tree."
  puts $channel ""
  puts $channel [format "%-10s %-10s %-6s %6s %8s %8s" clock part kind pins first last]
  foreach key [lsort [dict keys $rows]] {
    lassign $key clock part kind
    lassign [dict get $rows $key] low high count
    puts $channel [format "%-10s %-10s %-6s %6d %8.1f %8.1f" $clock $part $kind $count $low $high]
  }
  puts $channel ""
  puts $channel "Each clock over its registers of both levels (skew), and the mean over the top's own flops:"
  puts $channel [format "%-10s %8s %8s %8s %8s" clock first last skew mean]
  foreach clock [lsort [dict keys $domains]] {
    lassign [dict get $domains $clock] low high sum count
    puts $channel [format "%-10s %8.1f %8.1f %8.1f %8.1f" $clock $low $high [expr {$high - $low}] [expr {$sum / max($count, 1)}]]
  }
  puts $channel ""
  puts $channel "Trunk, late arrival at each buffer's output:"
  foreach cell [lsort [lmap cell [get_cells clock_*] {get_full_name $cell}]] {
    set pin [get_pins $cell/Y]
    puts $channel [format "  %-28s %8.1f" $cell [get_property $pin arrival_max_rise]]
  }
  close $channel
  puts [exec cat $file]
}
