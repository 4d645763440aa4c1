B1, second attempt: faults of the B1 steps, and routing that sign-off can pass
==============================================================================

The B1 steps of b1-attempt-1 were run again on the same copy of signoff-2's build, with
the thread counts of ``make signoff`` (lane 6, parser 4, top 12). The lane was signed off
on its first B1 layout, and four faults of the steps came to light, which commit 42ef82a
and the commit of this record mend (review rows V6 to V8). What each level reached when
this record was written is under Status.

The lane's first B1 at sign-off
-------------------------------

The lane's B1 of b1-attempt-1 was built again (the same layout: 242 cells added, 22 tie
nets and 9 held neighbours routed in two rounds) and given a whole sign-off run. Timing
passed at every corner of both modes (``make lane-b1-report``: func +63.1 ps setup at SS,
+8.8 ps hold at FF; shift hold +15.2 ps at FF), and so did the size, structure,
placement, frozen, equivalence, crossings, parasitics, electrical, slack, corners, grid,
exceptions, clocks, constrained, sdc, bench, power (69.04 mW) and ir checks. Two failed:

.. code-block:: text

   FAIL  lvs      fail shorts: 5 shorts: _03743_ to the inside of spare_x4y1_flop, ...
   FAIL  routing  rules/Corner_Spacing/M3: 11, rules/Corner_Spacing/M2: 4,
                  rules/Short/M2: 13, rules/Metal_Spacing/M2: 2, rules/Lef58EolKeepOut/M2: 6

The run's figures were not kept in ``runs/signoff.csv``. On the spare flops, whose clock
pins are tied: sign-off's clocks, constrained, structure and crossings checks passed with
them in place and no entry for them in the configuration, and none of its notes names
them.

Faults found
------------

- **Open pins of the patch (V6).** The patch joins new cells to B0 nets (the cones'
  leaves, seven clock leaves, the scan enables and chain links) and sweeps gates off
  others, but only nets without a wire were routed, so those nets kept wires that reach
  no new pin. Now every B0 net whose pins changed loses its wire and is routed with the
  patch: 376 nets on the parser, eight of them clock nets (seven leaves and one clock
  gate's enable).
- **Held wires over new cells' metal (V7).** The first five shorts were held V1 vias whose
  M1 lands on a spare flop's inner M1, and after that was blocked, thirteen more were
  held M2 wires across the flop's inner M2. Neither shape is the router's to move, so the
  scratch session reported nothing. New cells are now legalized with placement blockages
  over every held net's M1 wires and V1 vias (about 60,000 on each level; B0 has no M1
  wires) and every clock net's M2 wires, and the cells with M2 metal of their own (spare
  DFFHQNx1, the patch's SDFHx1) are legalized again off every held M2 wire. That moved 19
  of the 22 lane flops, up to 21.26 um from their grid points (19.18 um on the parser), and
  all seven of the patch's registers.
- **Corner spacing against held wires (V8).** The router checks its wires against the
  held special wires for shorts and spacing, not for the kit's convex corner spacing (20
  nm on M2 and M3). ``held_corner_violations`` lists a routed rectangle that faces another
  net's convex corner within that spacing. On the lane's failed B1 it lists 34 pairs,
  among them all 15 of sign-off's: the 19 others lie on M2 between 20 and 26 nm, within
  the margin that one of sign-off's (26 nm in x) called for. Releasing the held net of
  each pair did not converge: it is then routed just as blindly, and the count went from
  23 to 52 to 71 in rounds 2 to 4, when the step stopped. The routed net now goes round
  again with the square beyond the held corner as an obstruction; where a routed net
  cannot keep out of it, the held net is released.
- **A crash of the global router in a scratch session.** On a top window over the
  central channel the global router stopped with a segmentation fault in
  ``FastRouteCore::getEdgeCapacity``, twice, also with the windows 3 um wider. Supply
  straps and held wires ran on beyond the window's die; clipped to the die with their
  shape type kept, the window routes with no violation (clipped with type NONE, the
  router reported 48 shorts against the supplies).

Routing with the mended steps
-----------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Nets routed
     - Held neighbours released
     - Result
   * - gtpu_lane (first build)
     - 28 (22 tie nets)
     - 6 (``_00486_``, ``_00997_``, ``_02945_``, ``_04864_``, ``handle_value[9]``,
       ``net3080``)
     - four rounds: 7 router violations in four windows after round 1, then 8, 5 and 0
       corner spacings; held wiring unchanged, nothing open. Finished to GDS: 242 cells
       added, none removed, resized or moved
   * - gtpu_top
     - 22 tie nets and the released neighbours
     - 6
     - stopped after six rounds with 6 corner spacings, all on two released neighbours
       (``net4071``, ``net4084``) beside the clusters ``spare_x2y3`` and ``spare_x2y4``
       east of the parser; the count was 6 after rounds 2, 4 and 6
   * - gtpu_parser
     - 889 after round 1 (442 new nets, 376 B0 nets with changed pins, 71 released)
     - 71
     - round 2 routed all 889 with no router violation in 1,823 s; the corner check, then
       with a 26 nm margin on M2, listed 830 pairs (408 on M2, 312 on M3, 106 on M4, 4 on
       M5), and the step was stopped

The spares at each level, in the lists the steps wrote:

.. list-table::
   :header-rows: 1

   * - Level
     - Standard cells
     - Clusters
     - Spares
     - Tie cells
     - Farthest from its grid point
   * - gtpu_parser
     - 21,592 (with the patch)
     - 20
     - 200 (0.93%)
     - 20
     - 19.18 um
   * - gtpu_lane
     - 20,889
     - 22
     - 220 (1.05%)
     - 22
     - 21.26 um (a flop)
   * - gtpu_top
     - 21,741
     - 22
     - 220 (1.01%)
     - 22
     - 2.95 um

Status
------

The lane's B1 from these rounds was given a sign-off run (started as a recording run,
with ``-j 8``). Every check that ended passed, LVS included (the shorts inside spare
flops are gone), and timing at every corner of both modes (``make lane-b1-report``: func
+63.4 ps setup at SS and +8.8 ps hold at FF, shift +15.2 ps hold at FF, no slew or
capacitance violation), but for one corner spacing on M2:

.. code-block:: text

   FAIL  routing  rules/Corner_Spacing/M2: 1: _05331_ and net3080 at 140.837 71.991 um

It lies 18 nm apart in y and 26 nm in x, between a lone via pad of the held net
``_05331_`` and the end of the released ``net3080``, which the check with 20 nm did not
list. The check now lists such pairs beside a lone via pad too; on that layout it lists
this one and one more, against 16 pairs of the same spacing between pads that end
wires, which sign-off does not count. The run was stopped before its DRC and gate-level
checks ended, and its figures were not kept in ``runs/signoff.csv``. The lane was then
built again with the check as committed (commit 171d4de): 29 nets routed in five rounds, 7
held neighbours released (``_16285_`` beside the six above), 242 cells added, none removed,
resized or moved. Routed timing is as before at every corner (func +63.4 ps setup at SS,
+8.8 ps hold at FF; shift +15.2 ps hold at FF; no slew or capacitance violation). Its
recording run (``signoff run signoff/gtpu_lane_b1.toml --record -j 12``, 13 minutes) gave:

.. code-block:: text

   SIGNOFF PASS gtpu_lane_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +63.4 ps, hold +8.8 ps, 69.04 mW and 128,454 um of wire, whose figures are now
B1's rows for the lane in ``runs/signoff.csv``. Its DRC ran on 36 of the die's 176
windows, as the command draws them. The lane's release run of B1 has not been made.

.. image:: img/b1-attempt-2-lane-spares.png

*The lane's 22 spare clusters (``make lane-b1-spares-picture``), 1,200 pixels wide.*

At the parser's scale, routing against held special wires cannot see enough of the kit's
rules: 830 pairs after one clean round. The next attempt routes the parser's patch, whose
nets touch 1,300 B0 nets and cells anyway, with the router seeing every neighbour as a
regular net, and counts every net whose wire changes; or it finds how the router can be
made to check corner spacing against fixed shapes. At the top, a released neighbour that
is routed again brings its own corner spacings, so the next attempt keeps such nets held
and moves the spare clusters whose tie nets cannot keep out of their corners
(``spare_x2y3`` and ``spare_x2y4``; in an earlier round of this attempt also
``spare_x11y6`` in the central channel). No B1 sign-off of the parser or the top ran,
nor the own checks on B1, nor ``make signoff`` for B1.
