# FLOORPLAN
# The grade drops in for the 1.2 GHz top, so every signal pin stands where release 1.2
# put it. The pin placer would place the particle and AXI pins by the grade's own netlist.
set pins_reference [file join [file dirname [info script]] pins.tsv]

# FINAL REPAIR
# Flat timing counts the port budgets from a mean arrival about 4 ps later than the top
# alone does, so the top repairs setup to 10 ps. At 0 ps the flat run of the first layout
# missed by 3.3 ps at scan_in and particle_valid.
set eco_setup_target 10

# SPARE CELLS
# A cluster for every 25 um of reach, as in the tile. The cluster beside the
# register unit holds the gates of a late change there, with buffers for its
# drive and hold. The specification derives the counts.
set spare_cluster {
  INV INVx2_ASAP7_75t_L 2
  BUF BUFx2_ASAP7_75t_L 2
  BUF4 BUFx4_ASAP7_75t_L 1
  HB HB1xp67_ASAP7_75t_L 1
  NAND2 NAND2x1_ASAP7_75t_L 2
  NOR2 NOR2x1_ASAP7_75t_L 2
  AOI21 AOI21x1_ASAP7_75t_L 1
  OAI21 OAI21x1_ASAP7_75t_L 1
  XOR2 XOR2x1_ASAP7_75t_L 1
  SDFH SDFHx1_ASAP7_75t_L 1
  ICG ICGx1_ASAP7_75t_L 1
  TIEHI TIEHIx1_ASAP7_75t_L 1
  TIELO TIELOx1_ASAP7_75t_L 1
}
set spare_regs_cluster {
  INV INVx2_ASAP7_75t_L 8
  BUF BUFx2_ASAP7_75t_L 6
  BUF4 BUFx4_ASAP7_75t_L 4
  HB HB1xp67_ASAP7_75t_L 4
  NAND2 NAND2x1_ASAP7_75t_L 10
  NOR2 NOR2x1_ASAP7_75t_L 10
  AOI21 AOI21x1_ASAP7_75t_L 4
  OAI21 OAI21x1_ASAP7_75t_L 4
  XOR2 XOR2x1_ASAP7_75t_L 2
  SDFH SDFHx1_ASAP7_75t_L 1
  ICG ICGx1_ASAP7_75t_L 1
  TIEHI TIEHIx1_ASAP7_75t_L 1
  TIELO TIELOx1_ASAP7_75t_L 1
}
set spare_tie_loads 8
set spare_radius 25.0
