# gtpu_top, timing ECO round 2: the shared round, with edits of this level's own

# Two cells go to their SLVT twins ahead of the repair. A twin has the same footprint, so
# neither needs a new wire. Figures are from run mend-1.
#  - The register file's flop axil_rdata[13] takes the scan chain from lockup latch
#    scan_lockup_10_end across the die, and its scan input missed setup by 2.0 ps at SS in
#    func mode behind the largest SLVT wire buffers. The twin has about 6 ps less setup time.
#  - place4254 drives lane 1's scan_out[5] toward its port, which flat timing missed by
#    0.1 ps at SS against the output budget, where the lane's Liberty view meets it.
# The round stops if a cell is not there as the LVT one, since then the netlist is not the
# one these edits were made for.
proc eco_own_edits { } {
  eco_swap_masters {
    {u_registers.axil_rdata\[13\]$_SDFFCE_PP0P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
    place4254 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
  }
}

source $::env(GTPU_ROOT)/eco/common/round2.tcl
