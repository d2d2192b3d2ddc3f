# PICTURE
# The routed top: tiles, SRAMs and cells with the signal and clock wires, but
# without fill and the supply grid, so that the spine's wiring and the M7
# crossings over the tiles show.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
save_image -area [caption_area 1100] -width 1100 $::env(IMAGE_FILE)
