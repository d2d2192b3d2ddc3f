foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# PICTURE
# Placed cells and pins without wires. A width of 300 pixels keeps the file under 300 kB.
save_image -width 300 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  $::env(IMAGE_FILE)
