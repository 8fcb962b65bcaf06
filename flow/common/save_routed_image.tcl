# Picture of a routed layout from its DEF: cells, macros, pins and signal wiring
proc image_draw { path } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width $::image_width $path
}
set ::image_width 1200
if { [info exists ::env(LPM_IMAGE_WIDTH)] } {
  set ::image_width $::env(LPM_IMAGE_WIDTH)
}

foreach lef $::env(LPM_IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(LPM_IMAGE_DEF)
gui::show "image_draw $::env(LPM_IMAGE_PNG)" false
exit
