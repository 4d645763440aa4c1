# save_layout_picture PATH ?HIDDEN?: a picture of the whole die of the loaded routed
# database, 480 pixels wide, with layers, instances, nets, shapes and the scale bar shown
# and the display controls listed in HIDDEN left out (for example Nets/Power)
proc save_layout_picture { path { hidden {} } } {
  set die [[ord::get_db_block] getDieArea]
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  foreach control $hidden {
    gui::set_display_controls $control visible false
  }
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 480 $path
}
