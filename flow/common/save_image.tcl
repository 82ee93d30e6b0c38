foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# PICTURE
# Wires are shown only where IMAGE_WIRES asks for them, since on a placed
# block they are the power grid alone.
gui::set_display_controls "Misc/Instances/*" visible true
if {![info exists ::env(IMAGE_WIRES)] || !$::env(IMAGE_WIRES)} {
  gui::set_display_controls "Shape Types/Routing/*" visible false
}
save_image -width 1600 $::env(IMAGE_PNG)
