# The flop swap comes from the tile's scan script.
source [file join [file dirname [info script]] .. kse_tile scan.tcl]

# The first register of a synchronizer wrapper. Its data comes from a port through the
# port's buffers, so it is found by its name.
proc is_first_stage {inst} {
  string match {*u_sync_*.stage1_q*} [$inst getName]
}

# TOP CHAINS
# Chain c runs from scan_in[c] through a segment of the top's scan flops and on
# into chain c mod 2 of tile c/2; the tile's own output already drives
# scan_out[c]. The top's flops are sorted west to east and cut into 32 equal
# segments, so the segments of the western tiles come from the west cap and
# those of the eastern tiles from the east cap. Within a segment the order
# snakes through bands 5.4 um wide.
proc stitch_top_chains {} {
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu 5.4]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]

  for {set chain 0} {$chain < 32} {incr chain} {
    set segment [lrange $flops [expr {$chain * $count / 32}] [expr {($chain + 1) * $count / 32 - 1}]]
    set bands {}
    foreach flop $segment {
      dict lappend bands [expr {[lindex $flop 0] / $band}] $flop
    }
    set order {}
    set upward 1
    foreach key [lsort -integer [dict keys $bands]] {
      set column [lsort -integer -index 1 [dict get $bands $key]]
      if {!$upward} {
        set column [lreverse $column]
      }
      foreach flop $column {
        lappend order [lindex $flop 2]
      }
      set upward [expr {!$upward}]
    }
    set order [keep_synchronizers_whole $order]
    if {[llength $order] > 1 && [is_first_stage [lindex $order end]]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set tile [$block findInst u_tile_[expr {$chain / 2}]]
    set tile_input [$tile findITerm "scan_in\[[expr {$chain % 2}]\]"]
    if {[$tile_input getNet] ne $port_net} {
      error "scan_in\[$chain\] does not reach [$tile getName]"
    }
    $tile_input disconnect
    set previous $port_net
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }
    $tile_input connect $previous
    puts "scan: chain $chain holds [llength $order] top flops ahead of [$tile getName]"
  }
}

# TOP CHAINS BY CLOCK LEAF
# Cut by x, each segment of the east cap was a column 1.6 um wide through the
# force FIFO's gated branches, and changed leaf at two flops of every three.
# Once the tree stands, the top's flops are taken in the order of all chains
# together, grouped by clock leaf in the order of each leaf's first flop, and
# cut into the 32 segments again. A cut never ends a segment on the first
# stage of a synchronizer. Each segment starts behind its port's buffers and
# ends at its tile's scan input.
proc restitch_top_chains_by_leaf {} {
  set block [ord::get_db_block]
  set sequence {}
  set starts {}
  set ends {}
  for {set chain 0} {$chain < 32} {incr chain} {
    set tile [$block findInst u_tile_[expr {$chain / 2}]]
    set tile_input [$tile findITerm "scan_in\[[expr {$chain % 2}]\]"]
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set start [[next_scan_pin $port_net $tile_input] getNet]
    lappend sequence {*}[chain_flops $start $tile_input]
    lappend starts $start
    lappend ends $tile_input
  }

  set groups [dict create]
  foreach inst $sequence {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set regrouped [keep_synchronizers_whole [concat {*}[dict values $groups]]]
  set count [llength $regrouped]
  if {$count != [llength $sequence]} {
    error "regrouping changed the number of the top's scan flops"
  }

  foreach inst $regrouped {
    [$inst findITerm SI] disconnect
  }
  set first 0
  for {set chain 0} {$chain < 32} {incr chain} {
    set last [expr {$chain == 31 ? $count - 1 : ($chain + 1) * $count / 32 - 1}]
    while {$last < $count - 1 && [is_first_stage [lindex $regrouped $last]]} {
      incr last
    }
    set segment [lrange $regrouped $first $last]
    set first [expr {$last + 1}]

    set end_iterm [lindex $ends $chain]
    $end_iterm disconnect
    set previous [lindex $starts $chain]
    set previous_leaf ""
    set leaves 0
    foreach inst $segment {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      set leaf [[$inst findITerm CLK] getNet]
      if {$leaf ne $previous_leaf} {
        incr leaves
      }
      set previous_leaf $leaf
    }
    $end_iterm connect $previous
    puts "scan: chain $chain holds [llength $segment] top flops in $leaves runs of one clock leaf"
  }
  puts "scan: [remove_unloaded_buffers] buffers without loads removed"
}
