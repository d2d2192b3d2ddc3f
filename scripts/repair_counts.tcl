# STAGE DATABASE
# Read only. The last stage also lists the nets round each hold buffer and scan input.
set database $::env(REPAIR_DB)
if {![file exists $database]} {
  error "no database $database"
}
read_db $database
set block [ord::get_db_block]
set insts [$block getInsts]
if {![llength $insts]} {
  error "$database holds no instances"
}

# INSTANCES
set handle [open $::env(REPAIR_OUT).cells.tsv w]
foreach inst $insts {
  puts $handle "[$inst getName]\t[[$inst getMaster] getName]\t[$inst getSourceType]"
}
puts $handle "end"
close $handle
if {!$::env(REPAIR_NETS)} {
  exit 0
}

# HOLD BUFFERS
# Buffers and inverters pass a net on; the walks below go through them.
proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc term_name {term} {
  if {[string match *dbBTerm* $term]} {
    return "port [$term getName]"
  }
  return "[[$term getInst] getName] [[$term getMTerm] getName] [[[$term getInst] getMaster] getName]"
}

# The launching pin: back through buffers to the first other driver.
proc launch_of {inst} {
  while {1} {
    set input [input_of $inst]
    if {$input eq ""} { return "" }
    set driver [driver_of [$input getNet]]
    if {$driver eq "" || [string match *dbBTerm* $driver] || ![is_buffer [$driver getInst]]} {
      return $driver
    }
    set inst [$driver getInst]
  }
}

# The loads: forward through buffers to the first other pins.
proc loads_of {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    set output [output_of $inst]
    if {$output eq ""} continue
    set net [$output getNet]
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_buffer [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# A register's clock: its leaf net, and the tap and gate above it. The walk goes up
# through the tree's buffers and inverters to the first gate, mux or port.
proc clock_of {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return [list none none none]
  }
  set leaf [[$pin getNet] getName]
  set tap none
  set net [$pin getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list $leaf $tap none]
    }
    if {[string match *dbBTerm* $driver]} {
      return [list $leaf $tap "port [$driver getName]"]
    }
    set above [$driver getInst]
    if {$tap eq "none" && [string match clock_tap_* [$above getName]]} {
      set tap [$above getName]
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$above getMaster] getName]]} {
      return [list $leaf $tap [$above getName]]
    }
    set net [[input_of $above] getNet]
  }
  return [list $leaf $tap deep]
}

proc register_of {term} {
  if {$term eq "" || [string match *dbBTerm* $term]} { return "" }
  set inst [$term getInst]
  if {[regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]} { return $inst }
  return ""
}

set handle [open $::env(REPAIR_OUT).nets.tsv w]
foreach inst $insts {
  if {![string match hold* [$inst getName]]} continue
  set launch [launch_of $inst]
  set launch_clock [list none none none]
  if {[register_of $launch] ne ""} {
    set launch_clock [clock_of [register_of $launch]]
  }
  foreach load [loads_of $inst] {
    set capture_clock [list none none none]
    if {[register_of $load] ne ""} {
      set capture_clock [clock_of [register_of $load]]
    }
    puts $handle [join [list hold [$inst getName] [[$inst getMaster] getName] \
      [expr {$launch eq "" ? "none" : [term_name $launch]}] [term_name $load] \
      {*}$launch_clock {*}$capture_clock] "\t"]
  }
}

# SCAN INPUTS
# Each scan flop's SI and what drives it, through buffers.
foreach inst $insts {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SI]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    puts $handle "scan\t[$inst getName]\tunconnected"
    continue
  }
  set driver [driver_of $net]
  while {$driver ne "" && ![string match *dbBTerm* $driver] && [is_buffer [$driver getInst]]} {
    set driver [driver_of [[input_of [$driver getInst]] getNet]]
  }
  puts $handle "scan\t[$inst getName]\t[expr {$driver eq "" ? "undriven" : [term_name $driver]}]"
}
puts $handle "end"
close $handle
