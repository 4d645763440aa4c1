# gtpu_top, closure round at 0.96 GHz on the routed base: the shared round, on the base
# flow's constraints (make top-close1). The routed base missed setup by paths that global
# route had timed within a few ps (top-route-4); this round repairs them on the routed
# database with the base's clock tree, pins and outline kept, as an ECO round does.

# Lane 3's clock pin routed at 300.9 ps at SS against its 300 ps (flat timing check of
# top-route-4), behind four delay cells that the tree step had estimated at 311.6 ps. The
# cell beside lane 3's gate goes from LVT to SLVT, on the same footprint and wires.
proc eco_own_edits { } {
  eco_swap_masters {u_lane3_clock_delay_0 BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL}
}

source $::env(GTPU_ROOT)/eco/common/round1.tcl
