# Routed timing of B1 in one mode at one corner, against the 1.0 GHz constraints, on the
# flow's extraction of the routed wires; fails on any violation
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set mode $::env(REPORT_MODE)
set ::clock_tree_built 1
read_sdc $::env(GTPU_ROOT)/eco/constraints/$::env(DESIGN_NAME)_$mode.sdc
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set stem $::env(REPORTS_DIR)/6_b1_${mode}_$corner
set figures [dict create \
  setup_wns [worst_slack -max] setup_tns [total_negative_slack -max] \
  hold_wns [worst_slack -min] hold_tns [total_negative_slack -min] \
  slew_violations [sta::max_slew_violation_count] \
  cap_violations [sta::max_capacitance_violation_count]]
set summary [open $stem.txt w]
dict for {key value} $figures {
  puts $summary [format "%-16s %.1f" $key $value]
}
close $summary
puts [exec cat $stem.txt]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap} -digits 1 > $stem.timing.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $stem.timing.rpt
report_check_types -max_slew -max_capacitance -violators >> $stem.timing.rpt

if { [dict get $figures setup_wns] < 0 || [dict get $figures hold_wns] < 0 ||
     [dict get $figures slew_violations] > 0 || [dict get $figures cap_violations] > 0 } {
  error "b1 report: $mode at $corner has violations (see $stem.timing.rpt)"
}
