# A small picture of a routed database (6_final.odb of the flow variant that FLOW_VARIANT
# names), in REPORTS_DIR/6_final.png: cells, macros and signal wires; the supply nets are
# left out, since the top's straps would cover the rest
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
if { ![ord::openroad_gui_compiled] || ![gui::enabled] } {
  utl::error FLW 952 "picture: the GUI is not enabled (run with OR_ARGS=-gui)"
}
set die [[ord::get_db_block] getDieArea]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 480 \
  $::env(REPORTS_DIR)/6_final.png
