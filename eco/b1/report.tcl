# Routed timing of B1 in one mode at one corner, as the ECO rounds report it, and a failure
# on any violation
source $::env(GTPU_ROOT)/eco/common/report.tcl

report_check_types -max_slew -max_capacitance -violators >> $stem.timing.rpt
if { [worst_slack -max] < 0 || [worst_slack -min] < 0 ||
     [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0 } {
  error "b1 report: $mode at $corner has violations (see $stem.timing.rpt)"
}
