# Constraints of one mode for the hand-off: the mode's SDC (MODE_SDC) read on the routed
# database and written back by OpenSTA as one file, without the files that it sources
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(SDC_OUT)
puts "write_sdc: $::env(MODE_SDC) -> $::env(SDC_OUT)"
