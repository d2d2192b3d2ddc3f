set ::flow_lib_dir [file normalize [file dirname [info script]]]

# LIBRARIES AND DESIGN
# With CORNERS set (such as "slow fast"), each corner reads the files of NAME_LIB_FILES.
proc read_libraries {} {
  if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
      foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
  }
  set_dont_use $::env(DONT_USE)
}

proc read_netlist {netlist top} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_libraries
  read_verilog $netlist
  link_design $top
  apply_tool_settings
}

proc read_stage {odb} {
  read_libraries
  read_db $odb
  apply_tool_settings
}

# TOOL SETTINGS
# Settings that belong to one layout tool stand with that tool's files, and
# the make include names the file. That file may also name options that the
# top's hold repairs add.
proc hold_repair_options {} {
  return {}
}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
proc apply_tool_settings {} {
  if {[llength [info procs layout_tool_settings]]} {
    layout_tool_settings
  }
}

# STAGE RESULTS
proc save_stage {name} {
  set base [file join $::env(RESULTS_DIR) $name]
  write_db $base.odb
  write_def $base.def
}

proc report_stage {name} {
  set report [file join $::env(REPORTS_DIR) $name.txt]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_um2 [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cell_um2 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set cell_um2 [expr {$cell_um2 + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set channel [open $report w]
  puts $channel "stage $name"
  puts $channel [format "core_um2 %.1f" $core_um2]
  puts $channel [format "cell_um2 %.1f" $cell_um2]
  puts $channel [format "utilization_pct %.1f" [expr {100.0 * $cell_um2 / $core_um2}]]
  puts $channel [format "wns_ps %.1f" [worst_slack -max]]
  puts $channel [format "tns_ps %.1f" [total_negative_slack -max]]
  close $channel
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > [file join $::env(REPORTS_DIR) $name.paths.txt]
  report_tns -digits 1
  report_wns -digits 1
}

source [file join $::flow_lib_dir scan_enable.tcl]

# UNCLOCKED REGISTERS
# Every session counts the registers whose clock pin sees no rising edge, and stops
# on any: their paths would be left out of every repair.
proc check_clocked_registers {label} {
  set pins [all_registers -edge_triggered -clock_pins]
  set unclocked 0
  set first ""
  foreach pin $pins {
    if {[string match *INF* [get_property $pin arrival_max_rise]]} {
      incr unclocked
      if {$first eq ""} {
        set first [get_full_name $pin]
      }
    }
  }
  puts "timing: $label: $unclocked of [llength $pins] registers without a rising clock edge"
  if {![llength $pins]} {
    error "timing: $label: no registers found"
  }
  if {$unclocked} {
    error "timing: $label: $unclocked registers without a rising clock edge, such as $first"
  }
}

# CLOCK TREE FIGURES
# Skew and latency at each corner, and the hold figures beside the setup ones of report_stage.
proc report_clock_tree {name} {
  set base [file join $::env(REPORTS_DIR) $name]
  report_clock_skew -digits 1 > $base.skew.txt
  set channel [open $base.latency.txt w]
  foreach corner [sta::scenes] {
    set corner_name [$corner name]
    puts $channel "corner $corner_name"
    close $channel
    report_clock_latency -scenes $corner_name -digits 1 >> $base.latency.txt
    set channel [open $base.latency.txt a]
  }
  close $channel
  set channel [open $base.txt a]
  puts $channel [format "hold_wns_ps %.1f" [worst_slack -min]]
  puts $channel [format "hold_tns_ps %.1f" [total_negative_slack -min]]
  close $channel
}

# EXTRACTION
# The extraction rules hold no via resistance and the technology LEF states none. The
# kit's wire estimates give each cut a value in kohm, which the database takes in ohm
# ahead of extraction.
proc set_cut_resistances {} {
  set channel [open [file join $::env(PLATFORM_DIR) setRC.tcl]]
  set text [read $channel]
  close $channel
  set tech [ord::get_db_tech]
  set count 0
  foreach {- cut kohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set layer [$tech findLayer $cut]
    if {$layer eq "NULL"} {
      error "set_cut_resistances: no layer $cut in the technology"
    }
    $layer setResistance [expr {1000.0 * $kohm}]
    incr count
  }
  if {$count == 0} {
    error "set_cut_resistances: no via resistance found in the kit's wire estimates"
  }
  puts "extraction: resistance set on $count cut layers"
}

# The router's own extraction read the top's west clock branch 6.6 ps faster than the
# open extractor that sign-off runs, and passed a select net whose edge sign-off read at
# 333.7 ps against 320. Every routed stage takes its parasitics from the open extractor,
# on the stage's DEF.
proc extract_routed {spef} {
  set def [file rootname $spef].extract.def
  set log [file rootname $spef].extract.log
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_RULES) $::rc_rules
  file delete $spef
  exec {*}$::env(EXTRACT_TOOL) [file join $::flow_lib_dir extract.tcl] > $log 2>@1
  if {![file exists $spef] || [file size $spef] == 0} {
    error "extraction wrote no parasitics (see $log)"
  }
  file delete $def
  puts "extraction: [file tail $spef] from the open extractor"
}

# ROUTED TIMING
# Extracts the routed wires and times them: the extraction goes to RESULTS_DIR/NAME.spef,
# which the timer then reads.
proc read_extraction {name} {
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  extract_routed $spef
  read_spef $spef
}

# ROUTING FIGURES
# Router violations and antenna violations, added to the stage's figures.
proc report_routing {name} {
  set base [file join $::env(REPORTS_DIR) $name]
  drt::check_drc -output_file $base.drc.rpt
  set violations 0
  if {[file exists $base.drc.rpt]} {
    set channel [open $base.drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  set antennas [check_antennas -report_file $base.antenna.rpt]
  set channel [open $base.txt a]
  puts $channel "router_violations $violations"
  puts $channel "antenna_violations $antennas"
  close $channel
}

# REGISTERS BY NAME
# Returns {bit instance ...} for the flops of one register of the RTL, lowest bit first.
# Synthesis appends a cell tag to each register name, such as acc_re[3]$_DFF_P_.
proc find_register_bits {name} {
  set pattern "^[string map {. \\. [ \\[ ] \\] * .*} $name]\\\[(\[0-9\]+)\\\](\\$.*)?$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[regexp $pattern $inst_name -> bit]} {
      lappend found [list $bit $inst]
    }
  }
  set bits {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend bits {*}$entry
  }
  return $bits
}

# CELL COUNTS
# Appends one line to a table: cells without taps, flops, scan flops, clock gates and the
# SLVT share. Plain flops of a synthesized netlist are counted as flops still to be swapped.
proc write_counts {label table} {
  set cells 0
  set flops 0
  set scan_flops 0
  set clock_gates 0
  set slvt 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[regexp {^(DFFHQN|SDFH)} $name]} {
      incr flops
    }
    if {[string match SDFH* $name]} {
      incr scan_flops
    }
    if {[string match ICG* $name]} {
      incr clock_gates
    }
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  set new [expr {![file exists $table]}]
  set channel [open $table a]
  if {$new} {
    puts $channel [join {stage cells flops scan_flops clock_gates slvt_cells slvt_pct area_um2} \t]
  }
  puts $channel [format "%s\t%d\t%d\t%d\t%d\t%d\t%.1f\t%.1f" $label $cells $flops $scan_flops \
    $clock_gates $slvt [expr {100.0 * $slvt / max($cells, 1)}] $area]
  close $channel
}
