# Placed layout pictures: cells and macros, and the power grid
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 640 $::env(REPORTS_DIR)/3_place.png

gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
save_image -area $area -width 640 $::env(REPORTS_DIR)/3_place_grid.png
