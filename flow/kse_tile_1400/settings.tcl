# OUTLINE
# The grade is a drop-in for the 1.2 GHz tile and keeps its outline, 55.404 by 80.190 um:
# a core of 986 sites by 289 rows. Sized from its own cells at 60%, the grade's core would
# be 999 by 293, since synthesis at 714 ps gives 3% more cell area.
set core_size {986 289}

# FINAL REPAIR
# At 714 ps the routed tile misses setup by about 6 ps with LVT repairs alone. The
# rounds of the final stage may swap cells to SLVT. Freed from the clock tree stage on,
# the repairs left 27% of the cells SLVT, over the limit of 25%; freed in the final
# rounds alone, 6.7%.
if {[info exists stage_input] && [file tail $stage_input] eq "6_fill.odb"} {
  unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set_dont_use $::env(DONT_USE)
}

# SPARE CELLS
# A cluster for every 25 um of reach, which keeps every cell within 30 um of a
# spare of each kind with 5 um for the cluster's own width. Kinds and sizes are
# those that the tile's repairs use. The specification derives the counts.
set spare_cluster {
  INV INVx2_ASAP7_75t_L 8
  BUF BUFx2_ASAP7_75t_L 6
  BUF4 BUFx4_ASAP7_75t_L 2
  NAND2 NAND2x1_ASAP7_75t_L 6
  NOR2 NOR2x1_ASAP7_75t_L 6
  AOI21 AOI21x1_ASAP7_75t_L 4
  OAI21 OAI21x1_ASAP7_75t_L 4
  XOR2 XOR2x1_ASAP7_75t_L 2
  SDFH SDFHx1_ASAP7_75t_L 2
  ICG ICGx1_ASAP7_75t_L 1
  TIEHI TIEHIx1_ASAP7_75t_L 1
  TIELO TIELOx1_ASAP7_75t_L 1
}
set spare_tie_loads 8
set spare_radius 25.0
set spare_pin_strip 4.0
