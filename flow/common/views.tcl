# Abstract and timing model of a routed level at one corner (CORNERS names it)
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  utl::error FLW 951 "views: one corner a session, not '$corner'"
}

# The views SDC has no driving cell on the clock port: write_timing_model would count that
# cell's delay into every arc.
read_sdc $::env(VIEWS_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set design $::env(DESIGN_NAME)
write_timing_model -scene $corner -library_name ${design}_$corner $::env(VIEWS_DIR)/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$design.lef
report_clock_latency
