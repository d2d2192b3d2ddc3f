# FLOORPLAN
# The grade drops in for the 1.2 GHz top, so every signal pin stands where release 1.2
# put it. The pin placer would place the particle and AXI pins by the grade's own netlist.
set pins_reference [file join [file dirname [info script]] pins.tsv]

# FINAL REPAIR
# Flat timing counts the port budgets from a mean arrival about 4 ps later than the top
# alone does, so the top repairs setup to 10 ps. At 0 ps the flat run of the first layout
# missed by 3.3 ps at scan_in and particle_valid.
set eco_setup_target 10
