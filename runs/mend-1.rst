mend-1: the lane and the top rebuilt for the aging and REJECTED mend
====================================================================

Release 1.0.1 mends three faults of function (commit 7b4f98e). The lane's sweep took only
slots that no request wanted, so it never ran while the egress limited the lane, and its
12-bit age let a due session wrap back to not due after 4,096 - ``TIMEOUT`` ticks. The
register file refused a ``CMD`` write of operation 0 with SLVERR and never gave
``REJECTED``. The top testbench got one test for each (commits c75e54b and b04e456), and
each fails on release 1.0's RTL:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Test (run)
     - Release 1.0's RTL (b9ddf2e)
     - Mended RTL
   * - ``reject`` (``+test=maintenance,reject``)
     - write of 0 to ``CMD`` answered SLVERR; ``CMD_STATUS`` reads 0x8000_0000
     - pass; 0x8000_0007, results zero
   * - ``aging_backpressure`` (``+test=aging,...``)
     - no aged release within 8 ticks of the hold (seeds 1 to 4)
     - pass; released 356 to 4,698 cycles after the hold (seeds 1 to 9)
   * - ``aging_overdue`` (``+test=aging,...``)
     - no aged release within 3 ticks after the stall
     - pass; released 123 to 577 cycles after the stall (seeds 1 to 3)

The design check allows twelve runs, so a run may now name several tests, each from its
own power-on. The catch-up run gained a pass with aging enabled and nothing held, which
kills the one new lane mutant that survived (the sweep taking slots with nothing held:
1.172 cycles per descriptor). The three new tests take about 21 s of the bench's RTL
time; ``aging_overdue`` alone runs 4.2 million cycles, 61 to 67 s on a lane netlist in
the gate-level runs.

The build folder was empty, so every level was built from committed files at its fixed
thread count: the parser from unchanged RTL, the lane and the top from the new RTL.

Steps and times
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Result
   * - parser-views, lane-views
     - 21:47, 21:55
     - 22:34, 22:41
     - pass
   * - parser-eco1, its views
     - 22:34
     - 22:38
     - no change
   * - lane-eco1
     - 22:41
     - 23:02
     - stopped on DRT-1231 (below)
   * - lane-eco1 again, its views
     - 23:06
     - 23:55
     - 2 cells resized
   * - top-finish, top-close1
     - 22:41
     - 23:19, 23:37
     - pass
   * - top-eco1, top-eco2
     - 23:56
     - 00:06, 00:10
     - setup -2.0 ps at SS after round 2
   * - top-eco2 with its own edits, final
     - 00:51
     - 00:55
     - setup +2.4 ps, hold +10.8 ps
   * - signoff-parser-eco1 (release)
     - 22:59
     - 23:35
     - SIGNOFF PASS
   * - signoff-lane-eco1 (recording, then release)
     - 00:00, 00:11
     - 00:07, 00:46
     - SIGNOFF PASS
   * - signoff-top-eco2 (recording, then release)
     - 00:57, 01:13
     - 01:07, 02:14
     - SIGNOFF PASS

The recording runs left out drc, gatesim, mutants and coverage, which give no recorded
figure; the release runs ran every check.

Lane round 1
------------

The lane's base misses 1.0 GHz by 13.7 ps at SS in the round's own timing, where release
1.0's lane met it with no change. Its repair sized up two cells and swapped one to SLVT,
and the router then stopped with::

    [ERROR DRT-1231] Pin u_pipeline.s2_landed_context\[16\]$_DFFE_PP_/SI does not have access point

The round is meant to route such a net again, but the error reaches Tcl as its code
alone, so the handler never matched. It now reads the pin from the router's log (commit
f7a1a74). The second run routed that net again and ended with 322 markers in the
router's report, 321 of them spacing between clock nets and the M1 and M2 rails, where
the base's report had none. This was not traced. Sign-off's routing, LVS and DRC checks
pass on the lane. The top's closure round met the same error on
``u_merge.u_lane1_buffer.u_fifo.storage[0][46]`` SE, routed through, and its report lists
404 markers; the top's round 1, which routed 9 nets, lists none.

Top rounds
----------

.. list-table:: The top's rounds, func, ps (the round's own timing leaves scan_en free)
   :header-rows: 1

   * - Round
     - Setup WNS / TNS before, SS
     - After
     - Hold before / after, FF
     - Changed cells against A0
   * - close1 (A0, 0.96 GHz)
     - -43.3 / -65.1
     - -8.2 (estimate)
     - +4.3 / +4.3
     - 6 added, 13 resized
   * - 1 (1.0 GHz)
     - -34.5 / -1,004.1
     - -29.1 (estimate)
     - +4.3 / +4.3
     - 63 resized
   * - 2
     - -28.9 / -28.9
     - sign-off +2.4
     - +4.3 / sign-off +10.8
     - 66 resized (sign-off counts 68)

After round 2 as it stood, sign-off's slack check missed by 2.0 ps at SS in func mode,
one endpoint::

    fail setup/func/SS: -0.001998 ns (at least 0), scan_lockup_10_end/Q to u_registers.axil_rdata[13]$_SDFFCE_PP0P_/SI

The path runs from a lockup latch across the die through four BUFx16f SLVT wire buffers,
and the repair found no move. Round 2 now swaps that flop to its SLVT twin first (about 6
ps less setup time, same footprint), and also ``place4254``, on lane 1's ``scan_out[5]``
path, which flat timing missed by 0.1 ps against the output budget (commits f1a3616 and
f5af701). Sign-off then reads +2.4 ps setup and +10.8 ps hold, and flat timing +2.4 ps.

A third swap, of the shared queue's clock delay buffer ``_17951__clock_delay_1``, took
flat skew at SS from 101.0 to 89.4 ps in a probe, but sign-off's frozen check failed
it::

    fail clock_tree: 1 changes: _17951__clock_delay_1 (was BUFx4_ASAP7_75t_L ..., is BUFx4_ASAP7_75t_SL ...)

It belongs in the closure round, which builds A0's tree, and that chain was not run again
in this session. Flat skew stays at 101.0 ps at SS against 100 ps (signoff/pending).

Own checks on B0
----------------

``make checks-eco`` on the final B0: four-state, gating (lane 98.8%, parser 99.7%, top
97.0%), SLVT (top 4.7%, parser 9.6%, lane 6.5%), utilization (lane 53.7%, parser 52.0%)
and channels pass. Flat timing passes setup (+2.4 ps at SS) and hold (+7.9 ps at FF) in
func and shift, partition clock pins (259.0 to 281.7 ps at SS) and insertion (564.9 ps),
and misses skew at SS (101.0 ps) and hold in capture mode (-52.6 ps at SS, -41.9 ps at
FF, 58 endpoints, against -34.3 ps on release 1.0's B0). Idle power is 12.7% of full
load (3.761 of 29.663 mW), and the workload and idle runs pass on the B0 netlists. The
twelve scan chains shift correctly (2,155 to 2,756 flops each). ``make checks-eco``
therefore fails on flat timing alone.

Not run
-------

A0 was not signed off, and ``make signoff`` was not run as one command: its steps ran by
hand in the same order, so its time is not measured. The
partitions' final reports (their insertion delay and skew alone) were not made.

The top's release run ended with::

    PASS  gatesim      24 of 24 items passed, 2446 s
    PASS  mutants      2 of 2 items passed, 3306 s
    PASS  drc          3 of 3 items passed, 3678 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gtpu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Its mutant survivors are release 1.0's four (21, 28, 93 and 97; design review, Mutant
survivors). The lane's release run leaves 3 and 110 besides 10 and 23, which the lane
testbench catches in CI but the top testbench alone does not, and the parser's leaves
97, 109 and 110 in control logic; none of these five has a better test or an explanation
yet. ``make handoff-B0-copy`` then collected every level's B0 views and sign-off SPEF under
``build/handoff/B0``. A clean clone of c9cf932 passed ``.ci/run`` with an empty HOME.

.. image:: img/mend-1-top-b0.png
