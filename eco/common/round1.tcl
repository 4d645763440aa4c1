# Timing ECO round 1 on a routed base, the same for every level: at 1.0 GHz for the ECO's
# round 1, at the base period for a closure round
source $::env(GTPU_ROOT)/eco/common/round.tcl
eco_load

# the base, to count changes against
set start [eco_instances]
eco_write_instances $start $::env(ECO_BASE_INSTANCES)
set nets [eco_net_signatures]
eco_figures before

# a level's own edits ahead of the repair, where its round script defines them
if { [info procs eco_own_edits] ne "" } {
  eco_own_edits
  eco_figures "after the level's own edits"
}

# Repair on the extraction, sizing before buffering. Setup keeps 10 ps for what the
# estimate of a changed net misses against its extraction. Hold is repaired only where it
# fails, since the period does not move it.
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

# Routing of what changed. On the unchanged lane the router started over every net along
# its guide (a third of its first pass in 8 minutes, with new violations), so with no net
# changed it is left out and every wire stays.
set changed_nets [eco_clear_changed_nets $nets]
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
if { $changed_nets > 0 } {
  eco_detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
}
log_cmd filler_placement $::env(FILL_CELLS)
log_cmd global_connect
log_cmd check_placement

eco_changes $start
eco_write
