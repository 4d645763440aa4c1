# Timing ECO round 2 on the routed result of round 1, the same for every level
#
# As round 1, but it counts its changes against the base's instances that round 1 wrote
# (ECO_BASE_INSTANCES), and it repairs slew and capacitance on the extraction of round 1's
# routed wires before setup: rerouted nets of round 1 can come out slower than the estimate
# that round 1 repaired them on (eco1-top: 59 slew pins on one net of 61 loads).
source $::env(GTPU_ROOT)/eco/common/round.tcl
eco_load

set base [eco_read_instances $::env(ECO_BASE_INSTANCES)]
set start [eco_instances]
set nets [eco_net_signatures]
eco_figures before

log_cmd remove_fillers
log_cmd global_route -start_incremental
log_cmd repair_design -verbose
log_cmd repair_timing -setup -setup_margin 10 -sequence vt_swap,sizeup -skip_buffer_removal -verbose
log_cmd repair_timing -setup -setup_margin 10 -skip_buffer_removal -verbose
log_cmd repair_timing -hold -hold_margin 0 -verbose
eco_figures "after repair, changed nets estimated"

# only new and resized cells move
set locked [eco_lock_unchanged $start]
log_cmd detailed_placement
eco_unlock $locked
log_cmd check_placement

set changed_nets [eco_clear_changed_nets $nets]
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
if { $changed_nets > 0 } {
  eco_detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
}
log_cmd filler_placement $::env(FILL_CELLS)
log_cmd global_connect
log_cmd check_placement

eco_changes $base
eco_write
