foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# PICTURE
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
save_image -width 1600 $::env(IMAGE_PNG)
