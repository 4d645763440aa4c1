# Timing ECO round 2 on the routed result of round 1, the same for every level, and the top's
# closure round after its capture step
#
# As round 1, on the extraction of the start's routed wires, but it counts its changes
# against the base's instances that an earlier round or step wrote (ECO_BASE_INSTANCES).
# Rerouted nets of round 1 can come out slower than the estimate that round 1 repaired them
# on (eco1-top: 59 slew pins on one net of 61 loads), and the repair's first step,
# repair_design, then mends them.
source $::env(GTPU_ROOT)/eco/common/round.tcl
eco_load

set base [eco_read_instances $::env(ECO_BASE_INSTANCES)]
set start [eco_instances]
set nets [eco_net_signatures]
eco_figures before

# a level's own edits ahead of the repair, where its round script defines them
if { [info procs eco_own_edits] ne "" } {
  eco_own_edits
  eco_figures "after the level's own edits"
}

eco_repair_and_route $start $nets

eco_changes $base
eco_write
