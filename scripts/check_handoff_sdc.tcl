source [file join [file dirname [info script]] handoff_design.tcl]
source [file join [file dirname [info script]] .. flow lib scan_enable.tcl]

# CONSTRAINTS
# The project session reads the project's SDC as sign-off does, which sources the budget
# helper with the clock tree marked as built. The hand-off session reads the handed-off
# SDC, and every file outside that SDC's folder is refused to it.
set sdc $::env(HANDOFF_CHECKED_SDC)
if {$::env(HANDOFF_SESSION) eq "project"} {
  set ::clock_tree_built 1
  move_scan_enable_from_port scan_en
  puts "sdc: begin"
  source $sdc
  puts "sdc: end"
} else {
  set ::guard_folder [file normalize [file dirname $sdc]]
  proc refuse_outside {command path} {
    set path [file normalize $path]
    if {[string first "$::guard_folder/" $path] != 0} {
      error "$command $path: the file lies outside the hand-off"
    }
  }
  # An imported command is replaced as well, since it would still reach the original.
  proc guard {command} {
    set origin [namespace origin $command]
    rename $origin ${origin}_unguarded
    proc $origin {args} [format {
      refuse_outside %s [lindex $args end]
      uplevel 1 [list %s {*}$args]
    } $command ${origin}_unguarded]
    if {$command ne $origin} {
      rename $command {}
      interp alias {} $command {} $origin
    }
  }
  foreach command {::source ::read_sdc ::include} {
    guard $command
  }

  puts "sdc: begin"
  read_sdc $sdc
  puts "sdc: end"
  foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands ::$command] ne ""} {
      error "$command is defined, so the hand-off SDC reached the budget helper"
    }
  }
  if {[namespace exists ::clock_arrival]} {
    error "the hand-off SDC reached the budget helper"
  }
}

# PORT KINDS
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set constant_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    lappend constant_ports [get_full_name $port]
  }
}
# A port whose constant went to the scan flops as the SDC set it is still the SDC's constant.
if {[info exists ::scan_enable_moved_ports]} {
  foreach name $::scan_enable_moved_ports {
    if {$name ni $constant_ports} {
      lappend constant_ports $name
    }
  }
}

# SHIFT MODE GATES
# Both sessions move the scan enable's constant from the port to the scan flops.
set enable [get_ports -quiet scan_en]
if {$enable ne "" && [sta::pin_sim_logic_value [sta::get_port_pin $enable]] eq "1"} {
  set count [hold_scan_enable_at_flops scan_en]
  puts "test enable: held at 1 on $count scan flop SE pins in place of the port"
}

# TIMING
# As sign-off times the layout: clocks propagated, on-chip variation, and the SPEF read again,
# because a load that the SDC sets after the parasitics is timed wrongly until then.
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(HANDOFF_SPEF)

# PORT SLACKS
# One line per port: name, direction, kind (clock source, constant or data), and the setup
# and hold slack of the rising and falling edge in ps, or none.
set out [open $::env(HANDOFF_SLACKS) w]
foreach {direction ports} [list in [all_inputs] out [all_outputs]] {
  foreach port $ports {
    set name [get_full_name $port]
    set kind data
    if {$name in $clock_ports} {
      set kind clock
    } elseif {$name in $constant_ports} {
      set kind constant
    }
    set fields [list $name $direction $kind]
    foreach side {max min} {
      foreach edge {rise fall} {
        set slack [get_property $port slack_${side}_$edge]
        lappend fields [expr {$slack eq "INF" ? "none" : [format %.4f $slack]}]
      }
    }
    puts $out [join $fields \t]
  }
}
puts $out end
close $out
