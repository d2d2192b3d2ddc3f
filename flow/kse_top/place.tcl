set stage_input [file join $::env(RESULTS_DIR) 2_floorplan.odb]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] regions.tcl]

# REGIONS
# Units go where the data flow puts them: the particle input in the west end
# of the spine band, each spine stage in the band over its column pair, and
# the force output in the east cap. The placer closes every region to cells
# of other groups, so the control and turnaround units stay ungrouped and take
# the west cap's rows outside the band. The fences hold during global
# placement only and are removed before repair, so that port, repair and
# clock buffers can go next to the cells that they drive.
set unit_regions {
  u_particle_in particle
  u_spine_0     spine_0
  u_spine_1     spine_1
  u_spine_2     spine_2
  u_spine_3     spine_3
  u_force_out   east_cap
}
set block [ord::get_db_block]
set areas [top_areas]
dict for {unit name} $unit_regions {
  set members {}
  foreach inst [$block getInsts] {
    if {[string first $unit. [$inst getName]] == 0} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    error "no cells of $unit"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[dict get $areas $name]
  set group [odb::dbGroup_create $region $unit]
  foreach inst $members {
    $group addInst $inst
  }
  puts "place: $unit holds [llength $members] cells in $name"
}

# GLOBAL PLACEMENT
# A first pass places the flops for chain stitching; the second is timing
# driven on the stitched netlist.
set density 0.65
global_placement -density $density -skip_io
stitch_top_chains
global_placement -density $density -timing_driven -routability_driven -incremental

foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# REPAIR
# Port and electrical repairs use LVT alone, and the timing repair swaps no
# threshold. Left free to swap, it turned a fifth of the cells to SLVT on
# paths that already met, close to the top's limit of 25%.
set slvt_cells [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt_cells
estimate_parasitics -placement
buffer_ports
set tie_port [get_ports test_mode]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $tie_port] \
  -buffer_name test_mode_buffer -net_name test_mode_buffered
repair_design
unset_dont_use $slvt_cells
repair_timing -setup -skip_pin_swap -skip_vt_swap
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage 3_place
write_verilog [file join $::env(RESULTS_DIR) 3_place.v]
report_stage 3_place
report_region_utilization [file join $::env(REPORTS_DIR) 3_place.regions.txt]
