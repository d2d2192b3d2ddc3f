# DESIGN
set corner $::env(PARTICLE_CORNER)
set out $::env(PARTICLE_OUT)
foreach lef $::env(PARTICLE_LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(PARTICLE_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(PARTICLE_DEF)

# PARASITICS AND CONSTRAINTS
# As in sign-off, the parasitics are read before the constraints, so that the port budget
# picks its reference register from the routed clock arrivals, and again after them,
# because the wire models that the timer reduced before the boundary loads were set stay
# as they were.
set spef $::env(PARTICLE_SPEF)
proc read_parasitics {spef} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  if {$divider eq ""} {
    error "$spef has no divider line"
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $spef

set ::clock_tree_built 1
source $::env(PARTICLE_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_parasitics $spef

# REFERENCE REGISTER
set table [open $out.tsv w]
puts $table "session\t$corner\t$::env(PARTICLE_DEF)\t$spef"
if {![info exists ::clock_arrival::chosen]} {
  error "the constraints chose no reference register"
}
foreach key [array names ::clock_arrival::chosen core_clk,*] {
  puts $table "reference\t[string range $key [string length core_clk,] end]"
}

# BUFFER TREES
# Every hold buffer that a port reaches forward through buffers and inverters, whether on
# its worst path or not.
set block [ord::get_db_block]
set ports [lsort -dictionary [lmap port [get_ports {particle_valid particle_data[*]}] {get_full_name $port}]]
proc forward_holds {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
      if {[regexp {^hold\d+$} [$inst getName]]} {
        lappend found [$inst getName]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}
foreach port $ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $port"
  }
  set holds [forward_holds [$bterm getNet]]
  puts $table [join [concat [list tree $port [llength $holds]] $holds] "\t"]
}

# PARASITICS ON THE PATHS
# A driver on one of the paths that the extraction missed, wholly or in part, would be
# timed without its wire. Such pins are listed for the table step, which fails on them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing [dict create]
set kind ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set kind unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set kind partial
  } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> pin]} {
    dict set missing $pin $kind
  } elseif {[string trim $line] ne ""} {
    error "unparsed line in the parasitics annotation report: $line"
  }
}
if {$kind ne "partial"} {
  error "the parasitics annotation report has no section of partly annotated drivers"
}

# PATHS
# The worst hold path from each port. Each is reported before the next search, which
# frees the path ends of the last one.
set options {-format full_clock_expanded -fields {input_pins} -digits 4}
sta::parse_report_path_options particle_hold options full 1
proc report_end {end} {
  sta::redirect_string_begin
  sta::report_path_ends [list $end]
  return [sta::redirect_string_end]
}
set report [open $out.rpt w]
foreach port $ports {
  set found [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {![llength $found]} {
    puts $table "path\t$port\tnone"
    continue
  }
  set end [lindex $found 0]
  puts $table "path\t$port\t[get_full_name [$end pin]]"
  foreach pin [[$end path] pins] {
    set name [get_full_name $pin]
    if {[dict exists $missing $name]} {
      puts $table "parasitics\t$port\t$name\t[dict get $missing $name]"
    }
  }
  puts $report "port $port"
  puts $report [report_end $end]
}
close $report
puts $table "end"
close $table
