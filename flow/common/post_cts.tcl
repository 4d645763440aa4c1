# Timing repair after the tree

# Port budgets count from the mean clock arrival at the registers, which exists only once the
# tree is built, so the constraints are read again before repair, at global level like
# read_sdc, since ORFS sources this hook inside a procedure.
set ::clock_tree_built 1
uplevel #0 [list source $::env(GTPU_SDC)]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
