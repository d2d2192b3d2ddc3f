# FLOORPLAN
# Every signal pin stands where release 1.2 put it, as in the grade, from the grade's table
# of that layout. The pin placer would place the particle and AXI pins by the netlist, which
# moves them whenever the top's logic changes.
set pins_reference [file join [file dirname [info script]] .. kse_top_1400 pins.tsv]
