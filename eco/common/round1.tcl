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

eco_repair_and_route $start $nets

eco_changes $start
eco_write
