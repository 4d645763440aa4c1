B1, first attempt: the IPv4 options patch and the spare cells on B0
====================================================================

Release 1.1's steps (``eco/b1/``) were run on a copy of signoff-2's build, by level, with
the thread counts of ``make signoff``. No level has been signed off on B1 yet.

Parser patch
------------

The new RTL (``eco/b1/rtl.patch``) synthesises in 52 s. ``eco/b1/cones.py`` finds 1,139
register inputs whose structure differs from the base's netlist, since ABC maps the whole
parser anew, and yosys's ``equiv_simple`` leaves 92 of them unproved in about ten minutes:
TEID (32), sequence number (16) and its valid bit, message type (8) and GTP-U length (16)
of P3, its early fault, reason (3) and offset (5), the record's reason bit and valid bits
in P8, and seven new registers. Five of those carry reason bit 1 down the walk, which the
base had merged with bit 2, since no reason of release 1.0 told them apart.

.. code-block:: text

   patch: 7 registers added, 92 register inputs moved, 415 cells copied, 211 cells swept
   b1: 21170 B0 cells locked
   eco patch repaired, its nets estimated, slow: setup WNS 20.9 ps, hold WNS 32.6 ps
   eco patch repaired, its nets estimated, fast: setup WNS 245.0 ps, hold WNS 7.3 ps

The repair found nothing to size. On the placed, unrouted patch, sign-off's ``equiv``
(against the new RTL, resynthesised) and ``rtl`` checks pass, and its ``frozen`` check
fails only where the plan expects it: seven new flops in the clock tree and 211 removed
cells, which ``eco/b1/gtpu_parser_b1_frozen.toml`` now excepts.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Standard cells
     - Clusters
     - Spares
     - Tie cells
   * - gtpu_parser
     - 21,592 (with the patch)
     - 20
     - 200 (0.93%)
     - 20
   * - gtpu_lane
     - 20,889
     - 22
     - 220 (1.05%)
     - 22
   * - gtpu_top
     - 21,741
     - 22
     - 220 (1.01%)
     - 22

Each cluster has two INVx1, two NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1, a BUFx2 (all
RVT), a DFFHQNx1 (LVT, as every flop of the levels) and a TIELOx1 that ties every input,
the flop's clock included. The top's clusters keep 12.9 um or more from the clock trunk and
spine and stay out of the mid channel's crossing. The top was placed on a scratch copy only.

.. image:: img/b1-attempt-1-top-spares.png

Routing
-------

Routed with every other wire held, the new cells could not reach their pins: they stand in
sites that fill held before, under wires that passed over them. The parser kept 108
violations after five passes, nearly all M2 shorts with held wires. ``route_release.tcl``
therefore releases the non-clock nets that a violation names and routes again.

.. list-table::
   :header-rows: 1

   * - Level
     - Nets routed
     - Held neighbours released
     - Result
   * - gtpu_lane
     - 31 (22 tie nets)
     - 9
     - routed in two rounds, no violation, held wiring unchanged; finished to GDS.
       242 cells added, none removed, resized or moved
   * - gtpu_parser
     - 508
     - 66
     - one M2 short left after three rounds, between ``b1_net_213`` and the clock leaf
       ``clknet_4_1__leaf__13987_``, which is never released

The next attempt moves a patch cell whose pin lies under a clock wire before the rounds.
On the flow's extraction, the lane's routed B1 meets setup by +63.1 ps and hold by +30.5 ps
in func at SS (``eco/b1/report.tcl``), with no slew or capacitance violation. Its other
modes and corners were not timed, it was not signed off, and the top's B1 was not run.

The top's first ECO round
-------------------------

Its two untraced figures come from the same three cells. Round 1 resized 14 cells and left
them free while it legalized, and the three that grew wider moved (``_11658_``, ``_16236_``,
``place3310``, 11.0 um in all). The round counts them as resized only, and sign-off counts
them as resized and moved, hence 17 against 14 (19 against 16 after round 2). Because
``place3310`` moved, the round tore up ``net3310`` and routed it again on M2 and M3 where
it had run on M7 (4.82 against 2.85 kOhm to its far load). The round timed nothing after
routing, and its printed figures still held the old wire's parasitics, so the new slew of
476 ps at SS and 497 ps at FF showed only in the extraction. B1's steps lock every B0 cell
by name, count each kind of change apart, and ``make LEVEL-b1-report`` times the routed
result at every corner and fails on any violation.
