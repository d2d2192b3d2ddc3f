# CONSTRAINTS
# The constraints are read with their messages kept, and any warning of the reader, such as
# a name that matches nothing, stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING [^\]]*\].*$} $messages warning]} {
    error "constraints: $sdc gives $warning"
  }
  check_clocked_registers func
}

# Every finding of the timer's set-up check stops the stage: unconstrained endpoints,
# unclocked registers, loops, inputs or outputs without a delay.
proc check_constraints {report} {
  check_setup -verbose > $report
  set channel [open $report]
  set findings [string trim [read $channel]]
  close $channel
  if {$findings ne ""} {
    error "constraints: check_setup finds gaps (see $report)\n[join [lrange [split $findings \n] 0 9] \n]"
  }
}

# SUPPLY PINS
# Every supply pin of every cell is on a net of its own kind.
proc check_supply_pins {} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ne "POWER" && $kind ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "supply: [llength $faults] pins on no supply net of their kind, such as [lrange $faults 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# PLACEMENT
# Every cell is placed inside the core, and the legality check finds nothing.
proc check_cell_placement {report} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set faults {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lappend faults "[$inst getName] unplaced"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] outside the core"
    }
  }
  if {[llength $faults]} {
    error "placement: [llength $faults] faults, such as [lrange $faults 0 4]"
  }
  check_placement -verbose -report_file_name $report
}

# SLICE SITES
# Each slice register stands within limit_um of the site that the floorplan recorded, and
# the bits of each register still rise with the bit index.
proc check_slice_sites {sites limit_um report} {
  set by_name [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }
  set channel [open $sites]
  gets $channel
  set worst 0.0
  set faults {}
  set columns [dict create]
  set count 0
  while {[gets $channel line] >= 0} {
    incr count
    lassign [split $line \t] name lane register bit x_um y_um
    if {![dict exists $by_name $name]} {
      lappend faults "$name is gone"
      continue
    }
    set inst [dict get $by_name $name]
    lassign [$inst getLocation] x y
    set distance [expr {hypot([ord::dbu_to_microns $x] - $x_um, [ord::dbu_to_microns $y] - $y_um)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $limit_um} {
      lappend faults [format "%s %.2f um off its site" $name $distance]
    }
    dict lappend columns "$lane $register" [list $bit $y]
  }
  close $channel
  dict for {key bits} $columns {
    set last ""
    foreach entry [lsort -integer -index 0 $bits] {
      lassign $entry bit y
      if {$last ne "" && $y <= $last} {
        lappend faults "lane and register $key out of bit order at bit $bit"
      }
      set last $y
    }
  }
  set out [open $report w]
  puts $out [format "slice registers %d, farthest from its site %.3f um, limit %.1f um, faults %d" \
    $count $worst $limit_um [llength $faults]]
  foreach fault $faults {
    puts $out $fault
  }
  close $out
  puts [format "slices: farthest register %.3f um from its site" $worst]
  if {[llength $faults]} {
    error "slices: [llength $faults] faults, such as [lrange $faults 0 2]"
  }
}
