mend-2: the sweep's turn, the new layout, and both databases signed off
=======================================================================

Release 1.0.1's sweep took the slot after every three admitted requests whenever a packet
was held, so a lane that caught up after egress back-pressure with a packet held took 1.147
to 1.172 cycles per descriptor. Commit b9a7bcf counts requests towards the turn only once a
request has waited for release-queue room since the last sweep visit. The top bench's new
test ``catchup_held`` (in the catchup run) fails on the earlier RTL and passes now:

.. list-table::
   :header-rows: 1

   * - Lane
     - Records
     - RTL of 3e3037c
     - RTL of b9a7bcf
   * - 0 and 2
     - 34
     - 1.147, fails
     - 1.000
   * - 1 and 3
     - 29
     - 1.172, fails
     - 1.000

The bench runs lane 1. With the egress ready half the time, a quiet session held at
``TIMEOUT`` 1 is still released 472 to 5,193 cycles after its hold (``aging_backpressure``,
seeds 1 to 9; 356 to 4,698 on release 1.0.1). Every other figure of the bench is unchanged.

The lane and the top were built again from committed files, the lane from the new RTL and
the top from unchanged RTL on the new lane. The parser's RTL did not change, and its
databases of run mend-1 were kept and signed off again with the new bench.

Steps and times
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Result
   * - lane-views (base, A0)
     - 03:22
     - 04:10
     - pass
   * - parser A0 and B0 sign-off (recording, then release)
     - 03:36, 03:57
     - 03:55, 04:40
     - SIGNOFF PASS, both
   * - lane A0 sign-off (recording, then release)
     - 04:11, 04:22
     - 04:21, 05:11
     - SIGNOFF PASS
   * - top-finish (base)
     - 04:10
     - 04:44
     - pass
   * - lane-eco1, its views
     - 04:10
     - 04:44
     - recording run: two open nets (below)
   * - top-close1, three times
     - 04:48
     - 06:15
     - setup miss, then shorts, then skew (below)
   * - lane-eco1 again, three times
     - 05:13
     - 06:27
     - router not converging, crash, then pass (below)
   * - top-close1 (A0)
     - 06:23
     - 06:37
     - 0 router violations
   * - top A0 sign-off (recording, then release)
     - 06:37, 06:46
     - 06:46, 07:33
     - SIGNOFF PASS (30 checks)
   * - top-eco1, top-eco2 (B0)
     - 06:37
     - 06:55
     - pass
   * - lane B0 sign-off (recording, then release)
     - 06:30, 06:31
     - 06:30, 07:13
     - SIGNOFF PASS (30 checks)
   * - top B0 sign-off (recording, then release)
     - 06:55, 07:13, 07:23
     - 07:07, 07:23, 08:04
     - stopped (below), 26 passed, SIGNOFF PASS (31 checks)

The recording runs left out drc, gatesim, mutants and coverage, which give no recorded
figure; the release runs ran every check. The top's first B0 recording run also left out
levels, so that it could run beside the lane's release, and it then stopped in power and
ir, which read the lane's report; it was run again after the lane's release.

Base
----

Flat timing on the top's new routed base, before any round: skew 76.2 ps at SS (release
1.0.1's B0: 101.0 ps), every partition clock pin at 282.7 ps or less, insertion 536.0 ps,
and in capture -46.2 ps of hold at SS and -37.3 ps at FF, from ``scan_en`` to the
register file's SE pins. Release 1.0.1's own edits were made for the other layout and are
not needed here (lane 3's pin is at 282.4 ps), so they left the build.

Top closure round
-----------------

The round's first step repairs capture hold with the capture constraints (13 cells). The
top alone read -43.7 ps at SS and -65.3 ps at FF before it and +38.2 and +10.6 ps after.

The round itself then met one setup miss that its repair could not move: the scan link
from ``scan_lockup_10_end`` to ``u_registers.axil_rdata[30]`` SI, 521 um through four wire
buffers in half a cycle, -27.3 ps at SS at 0.96 GHz and -48.2 ps at 1.0 GHz. No other
lockup link was below +58 ps at 1.0 GHz. Three edits were tried, each in a full run of the
round:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edit
     - Result
   * - The latch beside its flop, on the flop's clock net, with the buffers on its D side
     - The link passed, but the router took the latch's new D net over lane 1 on M6 and
       left 21 violations, shorts among them, which the top's A0 recording run failed
       in routing
   * - The latch on its gate's own output net, 110 ps before its leaf
     - Routed clean, but the latch's clock pin became the earliest register at SS and flat
       skew rose to 119.8 ps
   * - The latch on the net that the first buffer below its gate drives, about 75 ps
       before its leaf
     - Routed clean with the link at +65.9 ps (estimate), flat skew 87.6 ps

The third is committed (89972f3). The round resized 9 cells and added 5 more, 27 changes
against the base with the capture step, and the router ended with no violation.

Lane round 1
------------

The lane's base misses 1.0 GHz by 2.7 ps at SS, and the shared repair swaps one cell
(``_22196_``) to SLVT. The first B0 recording run failed routing, LVS and parasitics with
two open nets: inside global route's incremental mode that swap had dropped the wires of
the cell's two nets, and since no net's pins had changed, the round skipped the router.
The shared round now routes nets without wires as well. On the lane that meant a detailed
route of the whole block, which stopped on DRT-1231 at a new pin three times, with 353, 698
and 1,042 violations, and it was stopped. Running the resizer's swap ahead of incremental
mode crashed (signal 11 in ``GlobalRouter::addDirtyNet``). The lane's round 1 now swaps the
cell itself, which keeps its wires, and the shared repair then finds nothing to do.

Top rounds
----------

.. list-table:: The top's rounds, func, ps (the round's own timing leaves scan_en free)
   :header-rows: 1

   * - Round
     - Setup WNS / TNS before, SS
     - After
     - Changed cells against A0
   * - close1 (A0, 0.96 GHz)
     - -46.6 / -104.2
     - sign-off +14.2
     - 18 added, 9 resized against the base
   * - 1 (1.0 GHz)
     - -27.5 / -76.8
     - +11.9 (routed)
     - 16 resized
   * - 2
     - +11.9 / 0
     - sign-off +11.9
     - 1 added, 16 resized (three slew pins)

Round 1 also routed 23 nets that had lost their wires in the repair.

Own checks
----------

On A0 and on B0 the flat timing check passes every target: skew 87.6 ps (A0) and 87.4 ps
(B0) at SS and 55.3 ps at FF, partition clock pins 254.9 to 282.7 ps at SS, insertion
536.0 and 535.8 ps, setup +5.0 and +6.5 ps at SS, hold +6.5 ps at FF, and capture hold
+24.4 ps at SS and +6.1 ps at FF, ``scan_en`` paths +115.6 and +44.4 ps. Idle power is 12.1% of full load on B0 (3.609 of 29.877 mW) and 11.7% on A0 (3.492 of 29.760 mW), and the twelve scan chains shift correctly on both, chain 10 with its re-clocked latch included. Four-state, gating, SLVT, utilization and channels pass on both. On B0 these ran as ``make checks-eco``; on A0 the seven targets of ``make checks`` ran one at a time.

Not run
-------

``make signoff`` was not run as one command: its steps ran by hand in the same order, so
its time is not measured. The partitions' final reports (their insertion delay and skew
alone) were not made again.

Sign-off results
----------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup / hold, ps
     - Power, mW
   * - gtpu_parser (A0), gtpu_parser_eco (B0)
     - PASS, 28 and 29 checks
     - +176.8 / +7.9; +142.7 / +7.9
     - 5.50; 5.73
   * - gtpu_lane (A0), gtpu_lane_eco (B0)
     - PASS, 29 and 30 checks
     - +39.0 / +6.5; +32.7 / +6.5
     - 67.58; 69.08
   * - gtpu_top (A0), gtpu_top_eco (B0)
     - PASS, 30 and 31 checks
     - +14.2 / +9.0; +11.9 / +9.0
     - 283.27; 289.80

The top's B0 counts 22 changed cells against A0. Mutant survivors at the release runs: the
top's are release 1.0's four (21, 28, 93 and 97); the lane leaves 3, 10 and 24, and control
mutants 92 and 110; the parser 97, 109 and 110. In CI (``.ci/run`` on a clean clone of
89972f3, empty HOME, passed in about 25 minutes) the lane bench also kills 3 and 110, and
control mutant 92 (``held_count != '0`` stuck at 1 in ``sweep_wanted``) survives there too.
Since the sweep's turn counts only after a wait, that mutant costs at most one hidden slot
per wait, and no input that shows it was found (design review). ``make handoff-A0-copy``
and ``make handoff-B0-copy`` then collected both databases' views with their sign-off
SPEF under ``build/handoff``. The top's B0 port latencies in the integration notes are the
means of the port registers' clock latencies in its release run's timing.

The lane's first B0 recording run ended with::

    FAIL  routing      4 of 5 items passed, 252 s
            fail opens: 2 of 21615 signal nets open: _07103_ (_29523_/A1 on M1 at 30.051 48.721 um does not reach _31476_/A), _07102_ (...)
    SIGNOFF FAIL gtpu_lane_eco (not signed off): 22 passed; failed: routing, lvs, parasitics; ...

and the top's A0 recording run on the second closure round with::

    FAIL  routing      3 of 10 items passed, 349 s
            fail shorts: 2 shorts: VSS to _02439_ on V6 at 379.600 179.408 um, VDD to _02439_ on M6 at 407.056 179.984 um

The release runs that sign off release 1.0.2 ended with::

    SIGNOFF PASS gtpu_parser: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gtpu_parser_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS gtpu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gtpu_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gtpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  drc          3 of 3 items passed, 2190 s
    SIGNOFF PASS gtpu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

.. image:: img/mend-2-top-b0.png
