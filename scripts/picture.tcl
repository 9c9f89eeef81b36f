foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# An image is drawn only once the viewer has started, so the drawing is its first command.
proc draw_picture {} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  # A routed design shows its wires, a placed one its cell density.
  if {![info exists ::env(IMAGE_ROUTED)]} {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }
  gui::fit
  save_image -resolution 0.4 $::env(IMAGE_FILE)
}
gui::show "draw_picture; exit" false
