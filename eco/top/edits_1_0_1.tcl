# gtpu_top, the own edits of release 1.0.1's closure round and round 2 (run mend-1)
#
# These swaps were made for the top that release 1.0.1 routed, and they run at commit
# f5af701, where eco/top/close1.tcl and eco/top/round2.tcl define them as eco_own_edits.
# Nothing in the build or CI sources this file. Each cell goes to its SLVT twin, on the same
# footprint and wires.
#  - Closure round: lane 3's clock pin routed at 300.9 ps at SS against its 300 ps, behind
#    four delay cells, and the cell beside lane 3's gate was swapped.
#  - Round 2: the register file's flop axil_rdata[13] missed setup on its scan input by
#    2.0 ps at SS in func mode, and place4254 drove lane 1's scan_out[5], which flat timing
#    missed by 0.1 ps against the output budget.
# The present layout meets these targets without them.

proc close1_edits_1_0_1 { } {
  eco_swap_masters {u_lane3_clock_delay_0 BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL}
}

proc round2_edits_1_0_1 { } {
  eco_swap_masters {
    {u_registers.axil_rdata\[13\]$_SDFFCE_PP0P_} SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL
    place4254 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_SL
  }
}
