# PICTURE
# The ECO's layout with the placed cells and without wires or the supply grid.
# The ECO's gates and repair buffers are in one colour and its new registers
# in another, so that their places beside the register unit, the force
# output and the four spine stages show.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true

select -name eco_* -type Inst -highlight 0
foreach pattern {u_regs.run_cycles_q* u_regs.force_stalls_q* u_force_out.stall_q* u_spine_*.ret_stall_q*} {
  select -name $pattern -type Inst -highlight 1
}
save_image -area [caption_area 1100] -width 1100 $::env(IMAGE_FILE)
