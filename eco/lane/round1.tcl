# Session lane, timing ECO round 1: the shared round, after a Vt swap of the lane's own

# The base misses 1.0 GHz by 2.7 ps at SS at _31703_/ENA, and the shared repair's only move
# there is the Vt swap of _22196_. Inside the repair, global route dropped the wires of that
# cell's two nets, and the detailed route that then had to run on the whole lane stopped on
# a new DRT-1231 pin at each of three attempts, with 353 to 1,042 violations. The resizer's
# own swap ahead of global route's incremental mode crashes in its callback (signal 11 in
# GlobalRouter::addDirtyNet), so the round swaps the cell itself. The twin has the same
# footprint, so its wires stay, and the shared repair then finds nothing to do. The round
# stops if the cell is not there as the RVT one.
proc eco_own_edits { } {
  eco_swap_masters {_22196_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_SL}
}

source $::env(GTPU_ROOT)/eco/common/round1.tcl
