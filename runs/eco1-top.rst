ECO round 1 on the top at 1.0 GHz: not yet closed
===============================================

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
the top at 1.0 GHz; a second round, the whole ECO sign-offs, the B0 hand-off views and
the release remain open.
