foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

source [file join [file dirname [info script]] .. lib caption.tcl]

# The display controls are set inside the viewer's own session, by the script
# that IMAGE_VIEW names (the placed view by default).
set view image_view.tcl
if {[info exists ::env(IMAGE_VIEW)]} {
  set view $::env(IMAGE_VIEW)
}
gui::show "source [file join [file dirname [info script]] $view]" false
