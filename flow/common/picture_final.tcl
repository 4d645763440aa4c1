# A small picture of a routed database (6_final.odb of the flow variant that FLOW_VARIANT
# names), in REPORTS_DIR/6_final.png: cells, macros and signal wires; the supply nets are
# left out, since the top's straps would cover the rest
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(GTPU_ROOT)/flow/common/layout_picture.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
if { ![ord::openroad_gui_compiled] || ![gui::enabled] } {
  utl::error FLW 952 "picture: the GUI is not enabled (run with OR_ARGS=-gui)"
}
save_layout_picture $::env(REPORTS_DIR)/6_final.png {Nets/Power Nets/Ground}
