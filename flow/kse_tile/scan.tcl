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
