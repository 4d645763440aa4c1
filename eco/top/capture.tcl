# gtpu_top, hold in scan capture on the routed base, the first step of the closure round
# (make top-close1)
#
# Capture times scan_en and the reset pins as tester inputs, with 0 ps of hold from the
# registers' mean clock arrival (checks/gtpu_top_capture.sdc). Func and shift hold scan_en
# constant, and the flow gives the reset pins no hold requirement, so no other repair pads
# these paths. This step repairs hold with the capture constraints alone and routes what
# it changed. The closure round then starts from its database.
#
# The top's own mean arrival leaves the partitions' registers out, so the top alone reads
# these paths differently from the flat timing check. On release 1.0.1's first base (run
# mend-1) the worst capture hold read -24.9 ps at SS and -55.7 ps at FF alone, and -46.4 and
# -40.3 ps flat. A repair to 0 ps alone gave +37.9 and +4.0 ps, so FF binds, and 10 ps of
# margin keeps both corners positive flat.
set capture_hold_margin 10.0
source $::env(GTPU_ROOT)/eco/common/round.tcl
eco_load

# the base, to count changes against
set start [eco_instances]
eco_write_instances $start $::env(ECO_BASE_INSTANCES)
set nets [eco_net_signatures]
eco_figures "capture, before"

log_cmd remove_fillers
log_cmd global_route -start_incremental
log_cmd repair_timing -hold -hold_margin $capture_hold_margin -verbose
eco_figures "capture, after repair, changed nets estimated"
eco_route_changes $start $nets

eco_changes $start
log_cmd write_db $::env(ECO_FIRST)

# extraction of the new wires for the closure round
log_cmd define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef [file rootname $::env(ECO_FIRST)].spef
