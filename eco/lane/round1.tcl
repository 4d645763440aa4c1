# Session lane, timing ECO round 1: the shared round, with nothing of this level's own
source $::env(GTPU_ROOT)/eco/common/round1.tcl
