# CAPTION
# A band of IMAGE_CAPTION_ROWS pixels above the die names the make target and
# commit that drew the picture, and the comparison of pictures leaves it out.
# The proc returns the area to save at a width in pixels.
if {![info exists ::env(IMAGE_CAPTION)] || $::env(IMAGE_CAPTION) eq ""} {
  error "image: no IMAGE_CAPTION to name the run that draws the picture"
}
proc caption_area {width} {
  set die [[ord::get_db_block] getDieArea]
  set margin [expr {0.01 * [ord::dbu_to_microns [$die dx]]}]
  set x0 [expr {[ord::dbu_to_microns [$die xMin]] - $margin}]
  set y0 [expr {[ord::dbu_to_microns [$die yMin]] - $margin}]
  set x1 [expr {[ord::dbu_to_microns [$die xMax]] + $margin}]
  set y1 [ord::dbu_to_microns [$die yMax]]
  set band [expr {$::env(IMAGE_CAPTION_ROWS) * ($x1 - $x0) / $width}]
  gui::set_display_controls "Misc/Labels" visible true
  add_label -position [list [expr {$x0 + $margin}] [expr {$y1 + 0.5 * $band}]] -anchor "left center" \
    -color white -size 9 $::env(IMAGE_CAPTION)
  list $x0 $y0 $x1 [expr {$y1 + $band}]
}
