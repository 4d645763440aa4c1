# Placed timing, cell census and a congestion estimate
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(GTPU_ROOT)/flow/common/census.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_placed_timing.rpt

# census
set figures [census]
set summary [open $::env(REPORTS_DIR)/3_placed_summary.txt w]
proc line { channel text } {
  puts $channel $text
  puts $text
}
dict for {key value} $figures {
  line $summary [format "%-14s %s" $key $value]
}
line $summary [format "%-14s %.1f" slvt_pct [percent [dict get $figures slvt] [dict get $figures logic_cells]]]
line $summary [format "%-14s %.1f" gated_pct [percent [dict get $figures gated_flops] [dict get $figures flops]]]

# timing at both corners
line $summary "setup_wns_slow [format %.1f [worst_slack -max -corner slow]]"
line $summary "setup_tns_slow [format %.1f [total_negative_slack -max -corner slow]]"
line $summary "hold_wns_slow  [format %.1f [worst_slack -min -corner slow]]"
line $summary "hold_wns_fast  [format %.1f [worst_slack -min -corner fast]]"
close $summary

# worst paths as the flow sees them (scan_en free), then in functional mode (scan_en low)
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set_case_analysis 0 [get_ports scan_en]
set summary [open $::env(REPORTS_DIR)/3_placed_summary.txt a]
line $summary "func_wns_slow  [format %.1f [worst_slack -max -corner slow]]"
line $summary "func_tns_slow  [format %.1f [total_negative_slack -max -corner slow]]"
close $summary
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_placed_timing_func.rpt
report_checks -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 \
  -format end > $::env(REPORTS_DIR)/3_placed_endpoints_func.rpt

# congestion estimate by a global route that is not kept
source $::env(FASTROUTE_TCL)
global_route -verbose -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_placed_congestion.rpt
