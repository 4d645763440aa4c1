Top, second route: M7 straps mended, whole sign-off FAIL
=======================================================

The top of top-route-1 run again from its floorplan with the M7 supply straps drawn as
0.544 um straps every 2.7 um (``flow/top/pdn.tcl``, commit 86f7ebc), on the same RTL
(2d4a16d), partition views (lane-route-3, parser-route-2) and flow, at eight threads. The
flow's final report, ``make top-clocks`` and the sign-off command's whole run
(``signoff run signoff/gtpu_top.toml --record``) followed. The verdict is **SIGNOFF FAIL**
on setup, hold, signal slew and capacitance, clock slew and port skew. The strap width is
mended: drc has no M7.W.2 marker any more.

.. image:: img/top-route-2.png
   :width: 420

Sign-off
--------

.. list-table:: Whole sign-off, ``signoff run signoff/gtpu_top.toml --record``
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - slack, setup func SS
     - FAIL
     - -31.4 ps, ``u_merge.u_lane1_buffer.u_fifo.read_select[0]`` to
       ``u_exception.u_fifo.not_empty``; 8 of 12,102 endpoints, 123.8 ps in all
   * - slack, hold func and shift FF
     - FAIL
     - -11.2 ps, ``hdr_tvalid`` to ``u_parser_gate_control.linger[2]``; 31 of 12,097
       endpoints, 65.9 ps in all
   * - slack, output setup
     - PASS
     - the pending row for ``scan_out[10]`` no longer matches a miss and is removed
   * - electrical
     - FAIL
     - slew at SS: 232 pins over 320 ps, worst 583.9 ps at ``_17655_/A``; capacitance:
       3 pins, worst 94.1 fF at ``place4157/Y`` (92.2 allowed)
   * - clocks
     - FAIL
     - clock slew at TT 166.5 ps at ``u_ingress.exception_claim[4]`` (55 of 5,556 pins
       over 60 ps); port skew at SS 73.9 ps against 52.1
       (``u_ingress.descriptor_claim[4]`` at 549.8 ps against the mean of 475.9 ps, 9 of
       282 port registers over); the same at TT and FF
   * - drc
     - PASS
     - no M7.W.2 marker; the check reports FAIL only because the pending row for M7.W.2
       matched nothing, and the row is removed
   * - levels
     - FAIL
     - the partitions' sign-off reports were older than the top's RTL in the working tree
       (see below)
   * - rtl
     - PASS (see below)
     - 6 of 6
   * - the other checks
     - PASS
     - IR drop, power, LVS, equivalence, bench, gate-level simulation, coverage, mutants
       and the rest

The whole run took 98 minutes, drc last. The RTL of the top was being edited in the
working tree while this run went on, so its ``levels`` check found the partitions'
reports older than that RTL, its ``rtl`` check compared the routed netlist with RTL that it was not built from (641 of
5,225 registers differ) and its bench, coverage, gate-level simulation and mutants ran on
an RTL that was partly edited. Those seven checks (design, bench, coverage, equiv,
gatesim, rtl, mutants) were run again from a clean checkout of the routed RTL
(``--only design,bench,coverage,gatesim,mutants,equiv,rtl``) and all pass, rtl with 6 of
6 items. The flat timing check and the other own checks were not run on this database,
since the lane was being rebuilt from its clock tree at the same time.

Clock tree and flow figures
---------------------------

.. list-table:: Routed clock arrival at SS (``make top-clocks``), ps
   :header-rows: 1

   * - Figure
     - top-route-1
     - top-route-2
   * - Top registers, ``core_clk``
     - 455.7 to 547.3, skew 91.6
     - 450.1 to 586.1, skew 136.1
   * - Lane clock pins
     - 281.5 to 284.4
     - 278.5 to 280.5
   * - Parser clock pin
     - 273.1
     - 270.1
   * - Spread over all registers, from the views
     - 143.5
     - 185.2

The flow's final report reads setup -31.4 ps (TNS -132.2 ps) at SS and hold -3.8 ps at
FF in func, with 26,605 cells, 4,236 hold buffers and 1,460 clock buffers. The same flow
on the same RTL gave -99.1 ps in top-route-1, so the setup figure moves by tens of ps
between two runs that differ only in the M7 straps. The setup misses of both runs sit
on full-rate paths whose launch clock is 100 to 170 ps after their capture clock: the
builder's own tree from the port spreads the top's registers over 136 ps, and its delay
buffers make it slow (15 stages to the latest register).

What follows
------------

- RTL change for every long top-level link (commit 1546480): registered gate wake and
  force_open, FIFO head kinds and ``not_empty`` terms kept in registers.
- The top's clock tree rebuilt as a trunk and taps with a tree under each tap, every
  gate and leaf padded to one goal.
- The top's layer RC fitted to extraction (runs/top-correlation.rst) and long wires split
  before and after global route.
- An early derate on the partition views for hold (runs/boundary-hold.rst).
