# Picture of a placed layout from its DEF: cells, macros, pins and the power grid

proc image_draw { path } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  # the rails of every row would hide the cells
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1600 $path
}

foreach lef $::env(LPM_IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(LPM_IMAGE_DEF)

# the window exists only inside gui::show, which returns when its script ends
gui::show "image_draw $::env(LPM_IMAGE_PNG)" false
exit
