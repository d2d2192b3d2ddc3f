set stage_input $::env(ECO_INPUT)
source [file join [file dirname [info script]] setup.tcl]

# ECO ROUND
# A change is a script of edits on the routed database, named by ECO_SCRIPT.
# Unchanged cells are locked around the legalization, so only new and resized
# cells move.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

source $::env(ECO_SCRIPT)

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

save_stage 6_eco
report_stage 6_eco
