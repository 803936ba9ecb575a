if { ![gui::enabled] } {
  read_db $::env(FSE_IMAGE_DB)
  gui::show "source [info script]" false
} else {
  # PLACED VIEW
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  if { [info exists ::env(FSE_IMAGE_WIRES)] && $::env(FSE_IMAGE_WIRES) } {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
  }
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr { $height / 600.0 }] $::env(FSE_IMAGE)
}
