source [file join [file dirname [info script]] .. lib common.tcl]

if {[file extension $::env(COUNT_INPUT)] eq ".odb"} {
  read_stage $::env(COUNT_INPUT)
} else {
  read_netlist $::env(COUNT_INPUT) kse_tile
}
write_counts $::env(COUNT_LABEL) $::env(COUNT_TABLE)
