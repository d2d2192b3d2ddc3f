foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

source [file join [file dirname [info script]] .. lib caption.tcl]

# PICTURE
# Cells and pins, and with IMAGE_WIRES the signal and clock wires too, without fill and
# the supply grid. A width of 300 pixels keeps either picture under 300 kB.
set wires [expr {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)}]
set options {}
foreach {option value} [list Nets/Power false Nets/Ground false Nets/Signal $wires Nets/Clock $wires \
  {Instances/Physical/Fill cell} false] {
  lappend options -display_option [list $option $value]
}
# The caption is a label, which only the viewer's own session can draw.
proc draw_picture {} {
  save_image -area [caption_area 300] -width 300 {*}$::options $::env(IMAGE_FILE)
}
gui::show draw_picture false
