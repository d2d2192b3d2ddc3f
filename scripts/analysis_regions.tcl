source [file join [file dirname [info script]] .. flow lib common.tcl]
source [file join [file dirname [info script]] .. flow kse_top regions.tcl]

# DESIGN
# The final top with the tiles and SRAMs as macros, one extraction for both
# corners, and the functional constraints behind the built tree.
read_libraries
read_db $::env(REGIONS_TOP_ODB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(REGIONS_TOP_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(REGIONS_SDC)
set_propagated_clock [all_clocks]

set out $::env(REGIONS_OUT)
set block [ord::get_db_block]
set areas [top_areas]

proc um {value} {
  format %.3f [ord::dbu_to_microns $value]
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc inside {x y box} {
  lassign $box x1 y1 x2 y2
  expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}
}

# INSTANCES BY REGION
# Every instance with its box and the region that holds its centre. The
# particle input lies in the west cap's share of the band and counts apart.
proc region_of {inst} {
  global areas
  set master [[$inst getMaster] getName]
  if {$master eq "kse_tile"} {
    return tile
  }
  if {[$inst isBlock]} {
    return sram
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach name {east_cap particle spine_0 spine_1 spine_2 spine_3 spine_band west_cap} {
    if {[inside $x $y [dict get $areas $name]]} {
      return $name
    }
  }
  return outside
}

set channel [open [file join $out instances.tsv] w]
puts $channel "instance\tmaster\tregion\tx1\ty1\tx2\ty2"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $channel [join [list [plain_name $inst] [[$inst getMaster] getName] [region_of $inst] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
}
close $channel

set channel [open [file join $out areas.tsv] w]
puts $channel "area\tx1\ty1\tx2\ty2"
dict for {name box} $areas {
  puts $channel [join [list $name {*}[lmap value $box {um $value}]] \t]
}
set die [$block getDieArea]
puts $channel [join [list die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \t]
close $channel

report_region_utilization [file join $out region_utilization.txt]

# FORCE FIFO ROLES
# Registers take their role from their name. The logic between registers takes
# the role of the first cone that holds it, traced back from the D or enable
# pins of one group of registers, in the order of the list below.
proc is_register {inst} {
  expr {[$inst isBlock] || [[$inst getMaster] isSequential]}
}

proc input_cone {nets} {
  set cone {}
  set seen [dict create]
  set pending $nets
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        continue
      }
      lappend cone $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return $cone
}

proc unit_registers {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [plain_name $inst]] && [is_register $inst]} {
      lappend found $inst
    }
  }
  return $found
}

proc pin_nets {insts names} {
  set nets {}
  foreach inst $insts {
    foreach name $names {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

proc port_nets {pattern} {
  set nets {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [plain_name $port]]} {
      lappend nets [$port getNet]
    }
  }
  return $nets
}

set fifo {^u_force_out\.}
set register_roles [list \
  output      {^u_force_out\.(out_q|out_valid_q)} \
  storage     {^u_force_out\.g_entry\[[0-9]+\]\.data_q} \
  write       {^u_force_out\.(rec_q|rec_valid_q|wr_ptr_q|g_entry\[[0-9]+\]\.u_gate)} \
  multiply    {^u_force_out\.(low_|high_|mul_)} \
  round       {^u_force_out\.(round_|u_gate_round)} \
  control     {^u_force_out\.} \
  spine       {^u_spine_3\.(sum_[xyz]_q|ride_)}]
set cone_roles [list \
  port        [port_nets force_*] \
  read        [pin_nets [unit_registers {^u_force_out\.out_q}] {D}] \
  write       [pin_nets [unit_registers {^u_force_out\.g_entry}] {D ENA}] \
  multiply    [pin_nets [unit_registers {^u_force_out\.(low_|high_|mul_|rec_q)}] {D}] \
  round       [pin_nets [unit_registers {^u_force_out\.round_}] {D}] \
  control     [pin_nets [unit_registers $fifo] {D ENA}] \
  scan        [pin_nets [unit_registers $fifo] {SI SE}]]

set role [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![is_register $inst] || ![regexp {^(u_force_out|u_spine_3)\.} $name]} {
    continue
  }
  foreach {kind pattern} $register_roles {
    if {[regexp $pattern $name]} {
      dict set role $name $kind
      break
    }
  }
}
foreach {kind iterms} $cone_roles {
  foreach inst [input_cone $iterms] {
    set name [plain_name $inst]
    if {![dict exists $role $name]} {
      dict set role $name $kind
    }
  }
}

set channel [open [file join $out fifo_cells.tsv] w]
puts $channel "instance\tmaster\trole\tentry\tbit\tx1\ty1\tx2\ty2"
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[dict exists $role $name]} {
    set kind [dict get $role $name]
  } elseif {[inside $x $y [dict get $areas east_cap]] && ![$inst isBlock]} {
    set kind other
    if {[regexp {^(FILLER|DECAP|TAP)} [[$inst getMaster] getName]]} {
      set kind physical
    } elseif {[regexp {^clkbuf_} $name]} {
      set kind clock
    }
  } else {
    continue
  }
  set entry -1
  regexp {g_entry\[([0-9]+)\]} $name -> entry
  set bit -1
  regexp {_q\[([0-9]+)\]} $name -> bit
  puts $channel [join [list $name [[$inst getMaster] getName] $kind $entry $bit \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
}
close $channel

# SCAN LINKS
# For every FIFO flop, the register that drives its scan input and the buffers
# on the way.
set channel [open [file join $out fifo_scan.tsv] w]
puts $channel "flop\tsource\tbuffers"
foreach inst [unit_registers $fifo] {
  set iterm [$inst findITerm SI]
  if {$iterm eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  set buffers 0
  set source -
  while {$net ne "NULL"} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      set source [expr {[llength $ports] ? [plain_name [lindex $ports 0]] : "-"}]
      break
    }
    if {[is_register $driver]} {
      set source [plain_name $driver]
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set source "logic [plain_name $driver]"
      break
    }
    incr buffers
    set net [$input getNet]
  }
  puts $channel [join [list [plain_name $inst] $source $buffers] \t]
}
close $channel

# FORCE PINS
set channel [open [file join $out force_pins.tsv] w]
puts $channel "pin\tdirection\tx\ty"
foreach port [$block getBTerms] {
  set name [plain_name $port]
  if {![string match force_* $name]} {
    continue
  }
  set box [$port getBBox]
  puts $channel [join [list $name [$port getIoType] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]]] \t]
}
close $channel

# WIRES
# Routed length of every net that a FIFO cell or a force pin is on.
set channel [open [file join $out fifo_nets.tsv] w]
puts $channel "net\tlength_um\tdriver\tloads"
set done [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $role [plain_name $inst]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [dict exists $done [$net getName]]} {
      continue
    }
    dict set done [$net getName] 1
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    set driver -
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [plain_name [$other getInst]]
      } else {
        incr loads
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        set driver [plain_name $port]
      } else {
        incr loads
      }
    }
    puts $channel [join [list [plain_name $net] [um $length] $driver $loads] \t]
  }
}
close $channel

# FIFO PATHS
# The worst paths into each group of endpoints: setup at the slow corner and
# hold at the fast one.
proc endpoint_pins {pattern pin} {
  set pins {}
  foreach inst [unit_registers $pattern] {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
  return $pins
}

set path_groups [list \
  multiply_in [endpoint_pins {^u_force_out\.(low_|high_|mul_)} D] \
  multiply_out [endpoint_pins {^u_force_out\.rec_q} D] \
  write_data [endpoint_pins {^u_force_out\.g_entry\[[0-9]+\]\.data_q} D] \
  write_enable [endpoint_pins {^u_force_out\.g_entry\[[0-9]+\]\.u_gate} ENA] \
  read_mux [endpoint_pins {^u_force_out\.out_q} D] \
  control [endpoint_pins {^u_force_out\.(out_valid_q|count_q|rd_ptr_q|wr_ptr_q|credit_q)} D] \
  force_out [get_ports {force_data[*] force_valid}] \
  force_ready [get_ports force_ready]]

set channel [open [file join $out fifo_paths.tsv] w]
puts $channel "group\tcheck\tcorner\tendpoints\tworst_ps\tfailing\tstart\tend\tarrival_ps"
foreach {group ends} $path_groups {
  if {![llength $ends]} {
    error "no endpoints for $group"
  }
  foreach {check side corner} {setup max slow hold min fast} {
    if {$group eq "force_ready"} {
      set paths [find_timing_paths -from $ends -path_delay $side -scenes $corner \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    } else {
      set paths [find_timing_paths -to $ends -path_delay $side -scenes $corner \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    }
    if {![llength $paths]} {
      error "no $check paths for $group"
    }
    set failing 0
    foreach path $paths {
      if {[$path slack] < 0} {
        incr failing
      }
    }
    set worst [lindex $paths 0]
    puts $channel [join [list $group $check $corner [llength $paths] \
      [format %.1f [sta::time_sta_ui [$worst slack]]] $failing \
      [get_full_name [[[$worst path] start_path] pin]] [get_full_name [$worst pin]] \
      [format %.1f [sta::time_sta_ui [$worst data_arrival_time]]]] \t]
    report_checks -path_delay $side -scenes $corner -to [$worst pin] -format full_clock_expanded \
      -fields {cap slew fanout} -digits 1 > [file join $out path_${group}_$check.txt]
  }
}
close $channel
puts "analysis: done"
