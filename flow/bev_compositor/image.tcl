read_db $::env(IMAGE_DB)
set resolution [expr { [info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 2.5 }]

# PLACEMENT VIEW
# Cells, macros, pins and blockages, without the supply grid and wires.
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  if { [info exists ::env(IMAGE_ROUTING)] && $::env(IMAGE_ROUTING) } {
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible true
  }
  save_image -resolution $resolution $::env(IMAGE_FILE)
} false
