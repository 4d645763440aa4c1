# Routed timing of an ECO variant in one mode at one corner, against the ECO constraints
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set mode $::env(REPORT_MODE)
# as in sign-off, port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(GTPU_ROOT)/eco/constraints/$::env(DESIGN_NAME)_$mode.sdc
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set stem $::env(REPORTS_DIR)/6_eco_${mode}_$corner
set summary [open $stem.txt w]
foreach {key value} [list \
    setup_wns [worst_slack -max] setup_tns [total_negative_slack -max] \
    hold_wns [worst_slack -min] hold_tns [total_negative_slack -min]] {
  puts $summary [format "%-12s %.1f" $key $value]
}
foreach {key value} [list \
    slew_violations [sta::max_slew_violation_count] \
    cap_violations [sta::max_capacitance_violation_count]] {
  puts $summary [format "%-18s %d" $key $value]
}
close $summary
puts [exec cat $stem.txt]

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap} -digits 1 > $stem.timing.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $stem.timing.rpt
