signoff-1: make signoff from a clean checkout
=============================================

``make signoff`` ran on a fresh clone of commit 7ecbfd8 with an empty build folder, on a
15-core machine. Every level was rebuilt from the RTL, at its fixed thread count, through
both databases. Every configuration had figures in ``runs/signoff.csv`` from earlier runs,
so each sign-off was a release run (``--release``) that compares its figures with them.
The clone has no lock folder beside it, so the lock check was not applicable there.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - parser-views, lane-views
     - 15:06, 15:08
     - pass (53 and 55 minutes from the start)
   * - signoff-parser (A0, release)
     - 15:26
     - SIGNOFF PASS, 27 checks; setup +176.8 ps, hold +7.9 ps
   * - signoff-lane (A0, release)
     - 15:27
     - SIGNOFF PASS, 28 checks; setup +105.3 ps, hold +8.8 ps
   * - parser-eco1, lane-eco1
     - 15:28, 15:29
     - pass
   * - signoff-parser-eco1 (B0, release)
     - 15:52
     - SIGNOFF PASS, 28 checks; setup +142.7 ps, hold +7.9 ps, 0 changed cells
   * - signoff-lane-eco1 (B0, release)
     - 15:54
     - SIGNOFF PASS, 29 checks; setup +63.6 ps, hold +8.8 ps, 0 changed cells
   * - top-finish, top-close1
     - 15:49, 15:58
     - pass
   * - checks (own checks on A0)
     - 16:27
     - every check passed
   * - signoff-top (A0, release)
     - 16:41
     - SIGNOFF PASS, 29 checks; setup +13.8 ps, hold +13.0 ps, 283.3 mW
   * - top-eco1, top-eco2
     - 16:09, 16:19
     - pass
   * - checks-eco (own checks on B0)
     - 17:12
     - every check passed
   * - signoff-top-eco2 (B0, release)
     - 17:26
     - SIGNOFF FAIL, 29 checks passed, ``levels`` failed (see below)
   * - handoff
     - 17:33
     - pass, views of every level for A0 and B0 in build/handoff

Each release run's figures lie within the record's 2%: the rebuild repeats the recorded
runs. The own checks on A0 gave the same figures as top-route-4 A0: flat setup +13.8 ps at
SS, flat hold +7.9 ps in shift at FF, flat insertion 375.3 ps at FF (550.5 ps at SS),
idle power 12.3% (3.658 of 29.671 mW), twelve scan chains of twelve.

The top's A0 port latencies (``clocks`` check, mean at the port registers) are 491.8 ps
(``core_clk``) and 490.1 ps (``reg_clk``) at SS, 385.7 and 383.1 ps at TT, 324.2 and 321.2
ps at FF, as doc/integration.rst gives them.

B0 and hand-off
---------------

The own checks on B0 (``make checks-eco``) gave the figures that runs/eco-rounds.rst
records: flat setup +3.1 ps at SS, flat hold +7.9 ps at FF, flat skew 84.7 and 68.8 ps,
insertion 550.5 ps, idle power 12.7% (3.780 of 29.797 mW), twelve chains of twelve.

The top's B0 release run passed 29 checks, DRC, LVS, equivalence, gate simulation and
mutants among them, and failed ``levels``::

    FAIL  levels       0 of 2 items passed, 0 s
            fail gtpu_parser: no run of its own has judged this GDS; see 'signoff help levels'
            fail gtpu_lane: no run of its own has judged this GDS; see 'signoff help levels'

``signoff/gtpu_top_eco.toml`` named the partitions' B0 reports but their base views, whose
GDS is the routed base's and not the round-1 GDS that those reports judged (the round
rewrites the GDS even with no change). Commit 7493b18 takes the partitions' GDS, LEF and
Liberty from their round-1 views (``make lane-eco1-views``, ``parser-eco1-views``, which
the hand-off step had just built), and ``make signoff`` now builds them before the top's
B0 sign-off.

With ``levels`` passing, the top's power counts each partition copy with its own B0 run
(5.733 mW for the parser, 69.05 mW for each lane), so the figure became 289.79 mW. The
recorded 7.87 mW, from the earlier build, was the top's own cells alone, from a run whose
``levels`` check had failed too. A rerun on the same build at 7493b18 failed only
``record`` on that figure. ``--record --only power,levels`` renewed it (commit 7a1b88c),
and the release run below was made on 7a1b88c over the same build.

The release run on 7a1b88c ended at 18:51 with ``SIGNOFF PASS gtpu_top_eco: 30 passed``
(setup +3.1 ps at SS, hold +8.6 ps at FF, 289.79 mW, 19 changed cells). Its port latencies
at the port registers are 491.7 ps (``core_clk``) and 479.0 ps (``reg_clk``) at SS, 385.5
and 372.8 ps at TT, 324.1 and 311.3 ps at FF. So every level of both databases has a
passing release run on the build of this clean checkout, the top's B0 run on 7a1b88c.
One whole ``make signoff`` on 7a1b88c itself has not been run.
