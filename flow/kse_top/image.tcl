foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The display controls are set inside the viewer's own session.
gui::show "source [file join [file dirname [info script]] image_view.tcl]" false
