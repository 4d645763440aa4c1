B1, third attempt: a smaller parser patch, and the top routed
==============================================================

This run rebuilt every level from a clean build folder on a new machine (15 cores): the
partitions' routed bases and A0 views, the ECO rounds to B0, and the top through its
closure round and both ECO rounds, at the thread counts of ``make signoff`` (lane 6, parser
4, top 12). B1 was then built on each level's B0: the lane with the steps of a061153, the
top with those of 966145f, and the parser, after two earlier starts, with those of 27fbec0.
What each level reached is under Status.

Times of the rebuild
--------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Ended
   * - parser-views, lane-views
     - 22:09
     - 23:32, 23:34
   * - parser-eco1, lane-eco1
     - 23:32, 23:34
     - 23:36, 23:38
   * - top-finish (the top's routed base)
     - 23:34
     - 00:46
   * - top-close1, top-eco1, top-eco2
     - 00:46
     - 01:02, 01:21, 01:38
   * - top-b1
     - 01:38
     - 01:50

So the top's chain from the start to its second ECO round took 3 hours 29 minutes here,
against 3 hours 54 minutes in signoff-2, with only the lane's B1 release run beside it.

The parser's patch
------------------

The patch of b1-attempt-2 copied each changed register's whole fan-in cone from the new
netlist down to registers and ports. Synthesis maps the two netlists' logic differently, so
the cones shared almost no structure with B0, although the change itself only gates the
GTP-U fields with a new ``reached`` term. ``eco/b1/cones.py`` now simulates both netlists on
the same 1,024 random patterns and proves each candidate pair with equiv_simple before it
uses it (review row V9). A cone stops at a net that carries a B0 net's function where the
database still has that net at its driver. Where a changed register's new gate has the
function of its B0 gate, the B0 gate stays and only its inputs that differ are rewired:
for most of the TEID, sequence, length and message type bits that gate is a NOR2 of a
header bit and the ``reached`` term, and only the ``reached`` input moves.

.. list-table::
   :header-rows: 1

   * - Patch
     - b1-attempt-2
     - b1-attempt-3
   * - Cells copied
     - 415
     - 151
   * - B0 gate inputs rewired
     - 0
     - 47
   * - Gates swept
     - 211
     - 127
   * - B0 nets whose pins change
     - 376
     - 162
   * - Nets to route in the first round
     - 818
     - 340

Of 152 candidate pairs, 137 were proven; the 15 others were left to the patch. The first
run of the parser's B1 with this patch routed all its nets in one window, since they lie
around one cone, and it kept 52, 34 and 10 router violations after rounds 1, 3 and 4: a
round with violations copied no wire, so every net of the window went round again each
time (368 after round 1, 119 and 117 after rounds 3 and 4), with 41 held neighbours
released by round 4. It was stopped in round 5, and
commit 6ba696e keeps the wires of every net that no violation names, so that only the
named nets and the released neighbours go again.

The top
-------

In b1-attempt-2 the tie nets of the clusters ``spare_x2y3`` and ``spare_x2y4``, east of the
parser, could be routed only by releasing held neighbours, whose corner spacings six rounds
did not mend. Those two clusters now take another bin of their grid cell, at least 5 um from
the first (commit 966145f)::

    spares: cluster x2y3 moved from 93.69 66.69 to 88.29 66.69 um
    spares: cluster x2y4 moved from 99.09 90.99 to 101.79 96.39 um
    route_release: 23 nets routed in 3 rounds, 1 of them held neighbours released
    b1 changes against B0: 242 added, 0 removed, 0 resized, 0 moved

The one released neighbour is ``u_merge.selected_data[104]``, which the tie net of
``spare_x19y7`` shorted in round 1. Round 2 left one corner spacing, which its keep-out
mended in round 3. The top's 22 clusters hold 220 spares (1.01% of its 21,741 standard
cells) and stand at most 5.57 um from their grid points. This layout was built with the
parser's base views and the lanes' B1 views, since the top's B1 step reads no partition
GDS, and the lane's B1 abstract is byte-identical to its base's. Its finish and GDS with
the parser's B1 views are under Status.

.. image:: img/b1-attempt-3-top-spares.png

*The top's 22 spare clusters (``make top-b1-spares-picture``), 1,200 pixels wide.*

The top's routed timing of this layout (``make top-b1-report`` with the parser's B0 views
and the lanes' B1 views, since the parser's B1 views did not exist yet) has B0's func
setup and hold, +3.1 ps at SS and +8.6 ps at FF:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, SS
     - +3.1 ps
     - +29.2 ps
   * - func, FF
     - +135.2 ps
     - +8.6 ps
   * - shift, SS
     - +4,472.4 ps
     - +36.6 ps
   * - shift, FF
     - +4,586.1 ps
     - +15.1 ps

No slew or capacitance violation at any of them.

The lane
--------

The lane's B1 came out as in b1-attempt-2 (29 nets routed in five rounds, 7 held
neighbours released, 242 cells added, none removed, resized or moved; func +63.4 ps setup
at SS and +8.8 ps hold at FF). Its release run against the rows of commit 8bd31a0
(``signoff run signoff/gtpu_lane_b1.toml --release -j 4``, 33 minutes) gave::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gtpu_lane_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

with setup +63.4 ps, hold +8.8 ps, 69.05 mW and 128,450 um of wire. That layout was built
with the routing steps of a061153. Built again in a folder of its own with the steps of
27fbec0, which keep the clean nets of a round with violations, the lane routes differently:
10 nets went again after round 1 (25 before), 4 with 6 keep-outs after round 2, and 8 held
neighbours were released by round 3, when this record was written. So the signed-off lane
is not what the committed steps build, and it must be built and signed off again. None of its checks'
notes names a spare cell; the clocks, constrained, structure and crossings checks passed
with the 22 spare flops' clock pins tied. The mutant check caught 28 of its 30 mutants; the
two survivors are explained in the design review (Mutant survivors).

Status
------

The parser's B1 was started a third time on commit 27fbec0 (the second start, on 6ba696e,
stopped after its first round: the held-wiring comparison took the 29 nets that go round
again for wires that had changed, which ``held_def.py --unrouted`` now allows). Its
rounds, with the two runs before for comparison:

.. list-table::
   :header-rows: 1

   * - Round
     - First run (whole windows go again)
     - Third run (named nets go again)
   * - 1
     - 340 nets, 52 router violations, 28 neighbours released
     - 340 nets (918 s), 52 router violations, wires of 311 kept, 57 go again, 28
       neighbours released
   * - 2
     - 368 nets clean, 181 corner spacings
     - 57 nets clean (634 s), 167 corner spacings, 101 nets go again with 167 keep-outs
   * - 3
     - 107 nets, 34 router violations, 40 neighbours released in all
     - 101 nets (2,886 s), 47 router violations, 38 nets go again, 46 neighbours
       released in all
   * - 4
     - 115 nets, 10 router violations, 41 neighbours released in all; stopped in round 5
     - 38 nets in two windows (2,821 um2), 13 router violations, 10 nets go again, 48
       neighbours released in all
   * - 5
     -
     - 10 nets in two windows (1,356 um2), stopped when the session had to land

Its spares are 200 in 20 clusters (0.93% of 21,412 standard cells), at most 19.36 um from
their grid points. At the
parser's scale each round costs 10 to 48 minutes, since all the nets lie in one window of
about 5,000 um2 and the scratch session reads pin access for some 37,000 instances there.
The parser's B1 did not finish within this session's landing time, so it has no routed
database, views or sign-off, and neither has the top's B1 with the parser's B1 views, the
own checks on B1, the hand-off of B1 or ``make signoff`` for B1.

Left for the next run: routing rounds that save the block, the keep-outs and the routed
and released lists, so that a stopped run can go on from its last round; smaller windows
in later rounds, where the nets that go again are few; then the parser's finish, views and
sign-off, the top's finish and GDS with the parser's B1 views and its sign-off, and the
rest of release 1.1.
