set stage_input [file join $::env(RESULTS_DIR) 2_floorplan.odb]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] fifo_out.tcl]

# REGIONS
# Units go where the data flow puts them: the particle input in the west end
# of the spine band, each spine stage in the band over its column pair, and
# the force output in the east cap. The placer closes every region to cells
# of other groups, so the control and turnaround units stay ungrouped and take
# the west cap's rows outside the band. The fences hold during global
# placement only and are removed before repair, so that port, repair and
# clock buffers can go next to the cells that they drive.
#
# Each spine stage's broadcast registers and its group adder (the 4:2
# compression of the tiles' results and the resolving add, with their
# registers) have a strip of their own at the middle of the pair, between its
# two columns. Left free,
# the placer drew the whole stage to the west end of its pair, and the four
# tiles' results (552 bits) then ran along the band to it, 1,000 nets across
# one cut. From the middle, each column's results and broadcast stay on their
# own side.
proc unit_members {pattern} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend members $inst
    }
  }
  return $members
}

# The logic that feeds the given cells' D pins, back to the first flop, tile
# pin or port.
proc input_cone {cells} {
  set cone {}
  set seen [dict create]
  set pending {}
  foreach inst $cells {
    lappend pending [[$inst findITerm D] getNet]
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst isBlock] || [string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      lappend cone $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return $cone
}

proc fence {name boxes members} {
  if {![llength $members]} {
    error "no cells for $name"
  }
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "place: $name holds [llength $members] cells"
}

set block [ord::get_db_block]
set areas [top_areas]
set middle_half [ord::microns_to_dbu 15.0]
set centre_registers {cs_sum_[xyz]_q|cs_carry_[xyz]_q|sum_[xyz]_q|data_q|op_q|tile_q|lane_q|valid_q|select_q}
fence particle [list [dict get $areas particle]] [unit_members {^u_particle_in\.}]
# The force FIFO's control (pointers, count, output valid, credit) with the
# logic that feeds it, and the 31 entries' clock gates, have a strip of the
# east cap at the middle of the spine band, beside force_valid and force_ready.
# Left free, the placer drew them 50 um south of those pins, and force_ready
# then crossed that distance in the path to the count register, the tightest
# of the FIFO. From the middle, each entry's gated tree reaches half the height
# each way.
set control [unit_members {^u_force_out\.(wr_ptr_q|rd_ptr_q|count_q|out_valid_q|credit_q)(\[|\$)}]
set control [concat $control [input_cone $control] [unit_members {^u_force_out\.g_entry\[[0-9]+\]\.u_gate\.}]]
set control [lsort -unique $control]
set cap_rest {}
foreach inst [unit_members {^u_force_out\.}] {
  if {[lsearch -exact $control $inst] < 0 && ![dict exists $force_output_sites [$inst getName]]} {
    lappend cap_rest $inst
  }
}
lassign [dict get $areas east_cap] x1 y1 x2 y2
lassign [spine_band] band_low band_high
set band_middle [expr {($band_low + $band_high) / 2}]
set control_half [ord::microns_to_dbu 4.0]
fence force_control [list [list $x1 [expr {$band_middle - $control_half}] $x2 [expr {$band_middle + $control_half}]]] \
  $control
fence east_cap [list [dict get $areas east_cap]] $cap_rest
for {set pair 0} {$pair < 4} {incr pair} {
  lassign [dict get $areas spine_$pair] x1 y1 x2 y2
  set middle [expr {($x1 + $x2) / 2}]
  set centre [unit_members "^u_spine_$pair\\.($centre_registers)\\\["]
  set centre [concat $centre [unit_members "^u_spine_$pair\\.($centre_registers)\\$"]]
  set centre [concat $centre [input_cone [unit_members "^u_spine_$pair\\.(cs_|sum_)"]]]
  set rest {}
  foreach inst [unit_members "^u_spine_$pair\\."] {
    if {[lsearch -exact $centre $inst] < 0} {
      lappend rest $inst
    }
  }
  fence spine_${pair}_middle [list [list [expr {$middle - $middle_half}] $y1 [expr {$middle + $middle_half}] $y2]] $centre
  fence spine_$pair [list [list $x1 $y1 [expr {$middle - $middle_half}] $y2] \
    [list [expr {$middle + $middle_half}] $y1 $x2 $y2]] $rest
}

# GLOBAL PLACEMENT
# A first pass places the flops for chain stitching; the second is timing
# driven on the stitched netlist.
set density 0.65
global_placement -density $density -skip_io

# SPARE CELLS
# A level whose settings ask for spares gets them before the chains are
# stitched, so that the spare flops join the chains by place.
if {[info exists spare_cluster]} {
  source [file join [file dirname [info script]] spares.tcl]
}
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
check_force_output_sites

estimate_parasitics -placement
save_stage 3_place
write_verilog [file join $::env(RESULTS_DIR) 3_place.v]
report_stage 3_place
report_region_utilization [file join $::env(REPORTS_DIR) 3_place.regions.txt]
