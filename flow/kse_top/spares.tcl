source [file join [file dirname [info script]] .. lib spares.tcl]

# SPARE CLUSTERS OF THE TOP
# The cover takes each region of the top's own rows: the west cap south and
# north of the spine band, the particle port's area between them, the spine
# band and the east cap. The tiles and SRAMs hold no cluster, nor do the
# SRAMs' pin bands, where the hold buffers of their inputs stand.
set block [ord::get_db_block]
set die [$block getDieArea]
set areas [top_areas]
lassign [spine_band] band_low band_high
lassign [dict get $areas west_cap] x1 y1 x2 y2
set regions [list \
  west_south [list $x1 $y1 $x2 $band_low] \
  particle [dict get $areas particle] \
  west_north [list $x1 $band_high $x2 $y2] \
  spine_band [dict get $areas spine_band] \
  east_cap [dict get $areas east_cap]]

set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The cluster for late changes to the register unit stands where the first
# placement put its counters and response registers.
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.(run_cycles_q|force_stalls_q|wr_resp_q)} [string map {\\ {}} [$inst getName]]]} {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
if {!$count} {
  error "spares: no counter registers in u_regs"
}
set regs_cluster [list regs west_south [expr {$sum_x / $count}] [expr {$sum_y / $count}] $spare_regs_cluster]

insert_spare_cells $regions $keepouts $spare_cluster $spare_tie_loads $spare_radius \
  [[$block findBTerm clk] getNet] [[$block findBTerm scan_en] getNet] $regs_cluster
