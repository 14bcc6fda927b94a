# Layout picture

# Render from a headless session by reopening this script inside the GUI.
if {![gui::enabled]} {
  read_db $::env(CROP_IMAGE_ODB)
  gui::show "source [info script]" false
} else {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M4" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Nets/*" visible false

  # show the routing of a routed database
  if {[info exists ::env(CROP_IMAGE_ROUTED)]} {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
  }
  save_image -resolution [expr {[info exists ::env(CROP_IMAGE_RESOLUTION)] ? $::env(CROP_IMAGE_RESOLUTION) : 0.1}] $::env(CROP_IMAGE)
  puts "save_image: wrote $::env(CROP_IMAGE)"
}
