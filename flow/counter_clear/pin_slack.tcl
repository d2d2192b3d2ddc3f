source [file join [file dirname [info script]] .. lib common.tcl]

# START'S TIMING
# Setup at SS in the functional mode, on the start's parasitics, as the final timing
# sessions read them. The plan weighs each change by the slack at the pins it touches.
unset -nocomplain ::env(CORNERS)
read_stage $::env(CLEAR_BASE_ODB)
read_spef $::env(CLEAR_BASE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set_cmd_units -time ps -capacitance fF
check_clocked_registers func

# Every pin of the cells within the reach of the given cluster.
set block [ord::get_db_block]
lassign $::env(CLEAR_SLACK_BOX) x1 y1 x2 y2
set box [lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
set channel [open $::env(CLEAR_PIN_SLACK) w]
puts $channel [join {instance pin direction slack_ps arrival_ps} \t]
set count 0
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x < [lindex $box 0] || $x > [lindex $box 2] || $y < [lindex $box 1] || $y > [lindex $box 3]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {[string match *INF* $slack]} {
      continue
    }
    set direction [get_property $pin direction]
    set arrival [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string match *INF* $fall] && ([string match *INF* $arrival] || $fall > $arrival)} {
      set arrival $fall
    }
    puts $channel [join [list [$inst getName] [get_property $pin lib_pin_name] $direction \
      [format %.1f $slack] [format %.1f $arrival]] \t]
    incr count
  }
}
close $channel
puts "slack: $count pins"
