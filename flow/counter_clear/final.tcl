source [file join [file dirname [info script]] .. lib common.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set rc_rules [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
set started [clock seconds]

# ROUTED DESIGN
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_libraries
read_def $::env(CLEAR_ROUTED_DEF)
apply_tool_settings
set block [ord::get_db_block]

# HELD OBJECTS
# The DEF carries no dont_touch, so the spares left unused, their ties and the nets that
# the flow held get it back from the edit's table.
set channel [open [file join $results 6_edit.held.tsv]]
set held 0
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "final: held $kind $name is not in the routed design"
  }
  $object setDoNotTouch 1
  incr held
}
close $channel
puts "final: $held held cells and nets"

# CHECKS
drt::check_drc -output_file [file join $reports 6_final.drc.rpt]
set channel [open [file join $reports 6_final.drc.rpt]]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file [file join $reports 6_final.antenna.rpt]]

# RESULTS
# The database and the netlist are written from the spliced DEF, which stays the final DEF;
# the DEF written back from the database must equal it.
write_db [file join $results 6_final.odb]
write_verilog [file join $results 6_final.v]
set copy [file join $results 6_final.check.def]
write_def $copy
# A pin of a supply net comes back marked SPECIAL, which the flow's own DEF leaves out.
foreach path [list $::env(CLEAR_ROUTED_DEF) $copy] {
  set channel [open $path]
  set text [regsub -all -line {^#.*\n} [read $channel] {}]
  close $channel
  lappend texts [string map {" + SPECIAL + DIRECTION" " + DIRECTION"} $text]
}
file delete $copy
if {[lindex $texts 0] ne [lindex $texts 1]} {
  error "final: the database written back differs from $::env(CLEAR_ROUTED_DEF)"
}
extract_routed [file join $results 6_final.spef]

set channel [open [file join $reports 6_final.figures.txt] w]
puts $channel "router_violations\t$violations"
puts $channel "antenna_violations\t$antennas"
puts $channel "held_objects\t$held"
puts $channel "final_seconds\t[expr {[clock seconds] - $started}]"
close $channel
if {$violations || $antennas} {
  error "final: $violations router violations and $antennas antenna violations"
}
puts "final: no router or antenna violation"
