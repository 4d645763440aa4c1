# gtpu_top scan chains: the common stitching, then each chain's end beside its scan_out pin
source $::env(GTPU_ROOT)/flow/common/scan_chains.tcl
source $::env(GTPU_ROOT)/flow/top/scan_ends.tcl
