source [file join [file dirname [info script]] handoff_design.tcl]
source [file join [file dirname [info script]] .. flow lib scan_enable.tcl]

# HELPER CALLS
# The project's SDC sources the budget helper itself. Once it is read, each at_mean_arrival
# is logged with the words it returns. An SDC that takes a bare number from
# mean_clock_arrival can't be resolved to a named reference, so that call stops the session.
namespace eval ::resolve {
  variable calls {}
}
rename ::source ::resolve::source
proc ::source {args} {
  set result [uplevel 1 [list ::resolve::source {*}$args]]
  if {[info commands ::at_mean_arrival] ne "" && [info commands ::resolve::at_mean_arrival] eq ""} {
    rename ::at_mean_arrival ::resolve::at_mean_arrival
    proc ::at_mean_arrival {clock} {
      set words [::resolve::at_mean_arrival $clock]
      lappend ::resolve::calls [list $clock $words]
      return $words
    }
    rename ::mean_clock_arrival ::resolve::mean_clock_arrival
    proc ::mean_clock_arrival {args} {
      error "mean_clock_arrival gives a number without a reference, which the hand-off can't name"
    }
  }
  return $result
}

set ::clock_tree_built 1
move_scan_enable_from_port scan_en
::source $::env(HANDOFF_PROJECT_SDC)
rename ::source {}
rename ::resolve::source ::source
if {[info commands ::resolve::at_mean_arrival] eq ""} {
  error "$::env(HANDOFF_PROJECT_SDC) never sources the budget helper"
}

# RESOLVED REFERENCES
# One line per call: clock, reference pin, the clock's mean arrival at its registers and the
# arrival at the pin, both in ps, and the words of the call with the pin named.
set out [open $::env(HANDOFF_RESOLVED) w]
foreach call $::resolve::calls {
  lassign $call clock words
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "at_mean_arrival $clock gave '$words', without a reference pin"
  }
  set pin [lindex $words $at+1]
  set name [get_full_name $pin]
  set mean [::resolve::mean_clock_arrival $clock]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set arrival [sta::time_sta_ui [lindex [dict values [dict get $arrivals [get_name [get_clocks $clock]]]] 0]]
  set named [lreplace $words $at+1 $at+1 "\[get_pins {$name}\]"]
  puts $out [join [list $clock $name [format %.3f $mean] [format %.3f $arrival] [join $named " "]] \t]
}
puts $out end
close $out
