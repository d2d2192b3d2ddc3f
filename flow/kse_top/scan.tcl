# The flop swap comes from the tile's scan script.
source [file join [file dirname [info script]] .. kse_tile scan.tcl]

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

# A synchronizer's first stage may feed only its second stage, so wherever a
# flop takes its data straight from an input port, the flop that it feeds
# (directly or through one inverter) is moved to follow it in the chain.
proc data_successors {inst} {
  set found {}
  foreach sink [[[$inst findITerm QN] getNet] getITerms] {
    set next [$sink getInst]
    set master [$next getMaster]
    if {[string match SDFH* [$master getName]] && [[$sink getMTerm] getName] eq "D"} {
      lappend found $next
    } elseif {[string match INV* [$master getName]]} {
      foreach inner [[[$next findITerm Y] getNet] getITerms] {
        if {[string match SDFH* [[[$inner getInst] getMaster] getName]] && [[$inner getMTerm] getName] eq "D"} {
          lappend found [$inner getInst]
        }
      }
    }
  }
  return $found
}

proc keep_synchronizers_whole {order} {
  set result {}
  set moved {}
  foreach inst $order {
    if {[dict exists $moved $inst]} {
      continue
    }
    lappend result $inst
    set data_net [[$inst findITerm D] getNet]
    if {$data_net eq "NULL" || ![llength [$data_net getBTerms]]} {
      continue
    }
    foreach next [data_successors $inst] {
      if {[lsearch -exact $order $next] >= 0 && [lsearch -exact $result $next] < 0} {
        lappend result $next
        dict set moved $next 1
      }
    }
  }
  return $result
}
