source [file join [file dirname [info script]] .. flow kse_top regions.tcl]

# DESIGN
read_db $::env(REGIONS_ODB)

# FILL
# Fill and decap cells are deleted from this session's copy before the count, because
# report_region_utilization counts every placed cell and fill closes the final rows.
# The session writes nothing back.
set fill 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "regions: $fill fill and decap cells left out of $::env(REGIONS_ODB)"

# UTILIZATION BY REGION
report_region_utilization $::env(REGIONS_REPORT)
