# SCAN ENABLE IN SHIFT
# With SE held at 1 the kit's clock gate has only its falling arc from CLK to GCLK in
# the open timer, so every register behind a gate would see no rising edge and the
# chain hops would go untimed. The constant goes on the scan flops' SE pins instead of
# the port, which leaves the gates' test enable free and their rising arc in place.
proc scan_flop_enables {} {
  set pins {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "no scan flop SE pins"
  }
  return $pins
}

proc hold_scan_enable_at_flops {port} {
  unset_case_analysis [get_ports $port]
  set pins [scan_flop_enables]
  set_case_analysis 1 $pins
  puts "timing: scan enable held at 1 on [llength $pins] scan flops"
  return [llength $pins]
}

# A session that reads an SDC of the shift mode, in which the port takes the constant, can
# have it go to the scan flops as the SDC sets it. The port budgets that the SDC sets later
# then count from the mean over every register, behind the gates too, as sign-off counts it.
proc move_scan_enable_from_port {port} {
  if {[info commands ::port_set_case_analysis] ne ""} {
    return
  }
  rename ::set_case_analysis ::port_set_case_analysis
  proc ::set_case_analysis {value objects} [string map [list PORT $port] {
    if {$value eq "1" && [llength $objects] == 1 && [get_full_name [lindex $objects 0]] eq "PORT"} {
      set pins [scan_flop_enables]
      ::port_set_case_analysis 1 $pins
      lappend ::scan_enable_moved_ports PORT
      puts "timing: scan enable held at 1 on [llength $pins] scan flops, where the SDC sets it on PORT"
      return
    }
    ::port_set_case_analysis $value $objects
  }]
}
