# SCAN FLOP SWAP
# Every flop becomes the scan flop of the same drive and threshold. The kit's scan flop has
# no Q, like the plain flop that synthesis maps to, so the functional netlist keeps its polarity.
# The new cell keeps the register's name, so the placed netlist still pairs with the RTL.
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [$block findNet $scan_enable]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    if {$scan_master eq "NULL"} {
      error "no scan twin for [$master getName]"
    }
    set name [$inst getName]
    set pins {}
    foreach pin {CLK D QN} {
      lappend pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    incr count
  }
  puts "scan: $count flops swapped to scan flops"
}

# CHAIN STITCHING
# Chain 0 takes the west half of the scan flops and chain 1 the east half, split by x.
# Each chain runs south down the west strip of its half and back north up the east strip,
# in bands of rows that alternate direction, so it starts and ends at the north edge.
proc stitch_scan_chains {scan_inputs scan_outputs band_rows buffer_master} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band [expr {$band_rows * $row_height}]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set half [expr {([llength $flops] + 1) / 2}]
  set chains [list [lrange $flops 0 $half-1] [lrange $flops $half end]]

  set chain_index -1
  foreach chain $chains scan_in $scan_inputs scan_out $scan_outputs {
    set strip_split [lindex $chain [expr {[llength $chain] / 2}] 0]
    set order {}
    foreach strip {west east} {
      set bands {}
      foreach flop $chain {
        lassign $flop x y inst
        if {($strip eq "west") != ($x < $strip_split)} {
          continue
        }
        dict lappend bands [expr {$y / $band}] $flop
      }
      set band_keys [lsort -integer [dict keys $bands]]
      if {$strip eq "west"} {
        set band_keys [lreverse $band_keys]
      }
      set eastward 1
      foreach key $band_keys {
        set row_flops [lsort -integer -index 0 [dict get $bands $key]]
        if {!$eastward} {
          set row_flops [lreverse $row_flops]
        }
        foreach flop $row_flops {
          lappend order [lindex $flop 2]
        }
        set eastward [expr {!$eastward}]
      }
    }

    set previous [$block findNet $scan_in]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # The scan output port keeps its net, and a buffer from the last flop drives it in place
    # of the constant that the RTL ties it to.
    set out_net [[$block findBTerm $scan_out] getNet]
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} {
        error "$scan_out feeds logic inside the tile"
      }
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] scan_out_buffer_[incr chain_index]]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    puts "scan: chain $scan_in to $scan_out holds [llength $order] flops"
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

# CHAIN ORDER BY CLOCK LEAF
# Stitched by place, a chain hops between flops of different leaf nets of the
# tree, and each such hop carries the derates of the uncommon clock path,
# which missed hold at the fast corner on thousands of scan inputs. Once the
# tree stands, the flops of each chain are regrouped by the net that clocks
# them: each group keeps its placed order, and the groups follow in the order
# of their first flop, so a chain changes leaf only where a group ends. The
# chain keeps its flops, its start and its end.

# The scan input or end pin reached from a net through buffers and inverters,
# as {iterm inverters}; the end pin is given, since it belongs to no scan flop.
proc next_scan_pin {net end_iterm} {
  set found {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverters]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$iterm eq $end_iterm || ([[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master])} {
        lappend found [list $iterm $inverters]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$inst findITerm Y] getNet] $inverters
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet] [expr {$inverters + 1}]
      }
    }
  }
  if {[llength $found] != 1} {
    error "[$net getName] reaches [llength $found] scan inputs"
  }
  if {[lindex $found 0 1] % 2} {
    error "the scan path from [$net getName] is inverted"
  }
  return [lindex $found 0 0]
}

proc chain_flops {start_net end_iterm} {
  set order {}
  set net $start_net
  while {1} {
    set iterm [next_scan_pin $net $end_iterm]
    if {$iterm eq $end_iterm} {
      return $order
    }
    set inst [$iterm getInst]
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
}

# Buffers and inverters left without loads by the new order are removed.
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

proc restitch_by_leaf {start_net end_iterm keep_synchronizers} {
  set order [chain_flops $start_net $end_iterm]
  set groups [dict create]
  foreach inst $order {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set regrouped [concat {*}[dict values $groups]]
  if {$keep_synchronizers} {
    set regrouped [keep_synchronizers_whole $regrouped]
  }
  if {[llength $regrouped] != [llength $order]} {
    error "regrouping changed the length of the chain from [$start_net getName]"
  }

  foreach inst $regrouped {
    [$inst findITerm SI] disconnect
  }
  $end_iterm disconnect
  set previous $start_net
  set previous_leaf ""
  set hops 0
  foreach inst $regrouped {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr hops
    }
    set previous_leaf $leaf
  }
  $end_iterm connect $previous
  return [list [llength $regrouped] [dict size $groups] $hops]
}

# The tile's chains, regrouped by clock leaf once the tree stands. Each ends
# at the input of the buffer that drives its scan output.
proc restitch_tile_chains_by_leaf {} {
  set block [ord::get_db_block]
  for {set chain 0} {$chain < 2} {incr chain} {
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set drivers [lsearch -all -inline -not -exact [lmap iterm [$out_net getITerms] {
      expr {[$iterm isOutputSignal] ? [$iterm getInst] : ""}}] ""]
    if {[llength $drivers] != 1 || ![string match BUF* [[[lindex $drivers 0] getMaster] getName]]} {
      error "scan_out\[$chain\] is not driven by one buffer"
    }
    set end_iterm [[lindex $drivers 0] findITerm A]
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set start [[next_scan_pin $port_net $end_iterm] getNet]
    lassign [restitch_by_leaf $start $end_iterm 0] flops leaves hops
    puts "scan: chain $chain keeps $flops flops on $leaves clock leaves, $hops changes of leaf"
  }
  puts "scan: [remove_unloaded_buffers] buffers without loads removed"
}
