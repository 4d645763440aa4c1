ECO rounds 1 and 2 on the top at 1.0 GHz
========================================

The first timing ECO round of the top (``make top-eco1``, ``eco/top/round1.tcl`` with the
shared steps of ``eco/common/round1.tcl`` and ``eco/common/round.tcl``), applied to a copy
of the A0 database (top-route-4 after its closure round) with the 1.0 GHz constraints of
``eco/constraints/``: core_clk 1.000 ns, reg_clk 2.000 ns, setup uncertainty kept at the
locked 31.3 ps. The partitions' round 1 changed nothing (eco1-partitions, lane-route-5),
so the top reads the partitions' A0 views.

.. list-table:: Round 1 of the top, ps (setup at SS, hold at FF, func)
   :header-rows: 1

   * - Figure
     - Before the round (round's own timing)
     - After the round (round's own timing, changed nets estimated)
     - Partial sign-off of the round
   * - Setup WNS / TNS
     - -27.8 / -159.6
     - -13.0 / -13.0
     - -40.5 ps, 1 of 12,199 endpoints (``u_merge.u_shared_queue.read_select[3]`` to
       the enable of the gate ``_18541_``)
   * - Hold WNS
     - +7.6
     - +7.6
     - met
   * - Slew
     - 0 pins over
     - 0 pins over
     - 59 pins over 320 ps at every corner, worst 476 ps at SS and 497 ps at FF on
       ``net3310`` (``place3311``, a BUFx6f, driving 61 loads)
   * - Instances changed
     -
     - 0 added, 14 resized, 0 moved of 28,501 (0.05% of the 4%)
     -
   * - Nets routed again
     -
     - 9
     -

The partial sign-off (``signoff run signoff/gtpu_top_eco.toml --only
timing,frozen,goals``) passes frozen (logic, pins, pin order, outline and clock tree
against the A0 database) and fails slack and electrical; goals ends in error, as in the
partitions' partial runs, since the bench and outline figures come only from a whole run.
It reads hold +13.0 ps at FF and counts 17 changed cells against the A0 database, where
the round counted 14 resized instances; the difference was not traced. The slew misses appear on a net
that the round's own timing saw within its limit; why the extraction of the routed round
reads it so slow, at the same slew at every corner, was not traced. Round 1 does not close
the top at 1.0 GHz.

Round 2
-------

``make top-eco2`` (``eco/top/round2.tcl`` with ``eco/common/round2.tcl``) runs the same
steps on round 1's routed result, now read with its own extraction, and counts its
changes against the A0 list that round 1 wrote. Its first try stopped at the 4% limit
with 5,430 instances counted as removed and added: the list was read back as a Tcl list,
which took the backslashes off names such as ``u_fifo.storage\[0\]``. The list is now read
with its names as text, and the second try ran through.

.. list-table:: Round 2 of the top, ps (setup at SS, hold at FF, func)
   :header-rows: 1

   * - Figure
     - Before the round (round's own timing, round 1's extraction)
     - After the round (round's own timing, changed nets estimated)
     - Partial sign-off of the round
   * - Setup WNS / TNS
     - -40.5 / -53.5
     - -13.0 / -13.0
     - +3.1 ps, met at every endpoint
   * - Hold WNS
     - +7.6
     - +7.6
     - +8.6 ps
   * - Slew
     - 59 pins over
     - 0 pins over
     - met
   * - Instances changed against A0, both rounds
     -
     - 1 added, 15 resized, 0 moved, 0 removed of 28,501 (0.06% of the 4%)
     - 19 changed cells (0.07%)
   * - Nets routed again
     -
     - 2
     -

The partial sign-off of round 2 (``signoff run signoff/gtpu_top_eco.toml -D
variant=eco2 --only timing,frozen,goals``) passes slack, electrical, corners and frozen;
goals ends in error only on the bench and outline figures that a whole run measures
(period 1.000 ns and the changed-cell share are met). The round's own timing, which leaves
``scan_en`` free as the flow does, read -13.0 ps where sign-off reads +3.1 ps; which path
it was is not recorded. The whole ECO sign-offs at every level, the B0 hand-off views and
the release remain open.
