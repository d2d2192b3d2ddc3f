# PICTURE
# Placed cells without wires or the supply grid, with each unit in its own
# colour: particle input, spine stages, force output, turnaround, and the
# AXI slave with the register unit and sequencer.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible true

set unit_colours {
  u_particle_in* 0
  u_spine_* 1
  u_force_out* 2
  u_turnaround* 3
  u_axi_slave* 4
  u_regs* 4
  u_sequencer* 4
}
foreach {pattern colour} $unit_colours {
  select -name $pattern -type Inst -highlight $colour
}
save_image -area [caption_area 1100] -width 1100 $::env(IMAGE_FILE)
