# gtpu_top, timing ECO round 2: the shared round, with nothing of this level's own
source $::env(GTPU_ROOT)/eco/common/round2.tcl
