signoff-2: make signoff from a clean checkout of 75a7c22
========================================================

``make signoff`` ran on a fresh clone of commit 75a7c22 with an empty build folder, on a
15-core machine (2.0 GHz). 75a7c22 holds the release 1.0 design and flow of 7a1b88c; the
commits after it change the bench's idle run (4c5257d) and documents only. Every level was
rebuilt from the RTL at its fixed thread count, through both databases. Every configuration
has figures in ``runs/signoff.csv``, so each sign-off was a release run (``--release``)
that compares its figures with them. This clone had the lock folder beside it, so the
``lock`` check ran and passed at every level; that is the one check more than in
signoff-1.

This machine took about 1.9 times as long as signoff-1's for each step (phase 1, the
partitions to their views, took 104 minutes against 55; the whole run 6 hours 39
minutes).

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - parser-views, lane-views
     - 21:03, 21:12
     - pass (started 19:28)
   * - signoff-parser (A0, release)
     - 21:46
     - SIGNOFF PASS, 28 checks; setup +176.8 ps, hold +7.9 ps, 5.50 mW
   * - signoff-lane (A0, release)
     - 21:47
     - SIGNOFF PASS, 29 checks; setup +105.3 ps, hold +8.8 ps, 67.55 mW
   * - parser-eco1, lane-eco1
     - 21:49, 21:50
     - pass
   * - signoff-parser-eco1 (B0, release)
     - 22:28
     - SIGNOFF PASS, 29 checks; setup +142.7 ps, hold +7.9 ps, 0 changed cells
   * - signoff-lane-eco1 (B0, release)
     - 22:33
     - SIGNOFF PASS, 30 checks; setup +63.6 ps, hold +8.8 ps, 0 changed cells
   * - parser-eco1-views, lane-eco1-views
     - 22:31, 22:35
     - pass
   * - top-finish, top-close1
     - 22:20, 22:40
     - pass
   * - top-eco1, top-eco2
     - 23:01, 23:22
     - pass
   * - checks (own checks on A0)
     - 23:34
     - every check passed
   * - signoff-top (A0, release)
     - 00:13
     - SIGNOFF PASS, 30 checks; setup +13.8 ps, hold +13.0 ps, 283.25 mW
   * - checks-eco (own checks on B0)
     - 01:09
     - every check passed
   * - signoff-top-eco2 (B0, release)
     - 01:47
     - SIGNOFF PASS, 31 checks; setup +3.1 ps, hold +8.6 ps, 289.79 mW, 19 changed cells
   * - handoff
     - 02:07
     - pass, views of every level for A0 and B0 in build/handoff

A0
--

Each A0 release run gave the figures of signoff-1 within the record's 2%; the slacks above
are the same to 0.1 ps. The top's A0 run ended with::

    PASS  drc          3 of 3 items passed, 5565 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS gtpu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its mutants check ran the bench of 75a7c22, with the idle run's case from 4c5257d: four
survivors of the 30 drawn (21 and 28 of all, 93 and 97 of control), that is 28 of 30 and
18 of 20 caught, as doc/design_review.rst explains. The own checks on A0 gave signoff-1's
figures: flat setup +13.8 ps at SS, flat hold +7.9 ps in shift at FF, flat insertion
375.3 ps at FF, idle power 12.3% (3.658 of 29.671 mW), twelve scan chains of twelve.

The top's A0 port latencies (``clocks`` check, mean at the port registers) are 491.8 ps
(``core_clk``) and 490.1 ps (``reg_clk``) at SS, 385.7 and 383.1 ps at TT, 324.2 and 321.2
ps at FF, as in signoff-1 and doc/integration.rst.

B0
--

The partitions' B0 release runs passed with no changed cell, as in signoff-1. The own
checks on B0 (``make checks-eco``) gave signoff-1's figures: flat setup +3.1 ps at SS,
flat hold +7.9 ps at FF, flat skew 84.7 and 68.8 ps, insertion 550.5 ps, partition clock
pins 269.8 to 296.7 ps at SS, idle power 12.7% (3.780 of 29.797 mW), twelve chains of
twelve; their activity step ran the workload and idle runs on the B0 netlists and both
passed.

The top's B0 release run (``signoff/gtpu_top_eco.toml``, the partitions from their
round-1 views, as 7493b18 made it) passed every check, ``levels`` among them, which had
failed in signoff-1::

    PASS  frozen       5 of 5 items passed, 300 s
    PASS  gatesim      24 of 24 items passed, 1082 s
    PASS  drc          3 of 3 items passed, 5625 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gtpu_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Its figures are those of the top's B0 row in ``runs/signoff.csv``: setup +3.1 ps at SS,
hold +8.6 ps at FF, 289.79 mW with the partitions, 19 changed cells. Its port latencies at
the port registers are 491.7 ps (``core_clk``) and 479.0 ps (``reg_clk``) at SS, 385.5
and 372.8 ps at TT, 324.1 and 311.3 ps at FF, as doc/integration.rst gives them.

``make signoff`` ended at 02:07 with ``signoff: every level of both databases and every
check passed``, 6 hours 39 minutes after it started. So one ``make signoff`` on a clean
checkout gave SIGNOFF PASS in a release run for every level of both databases, the own
checks passed on both, and the hand-off views were built. CI (``.ci/run``, ``make -j 6
ci``) passed on 75a7c22 in a clone of its own with an empty home folder; that clone had no
lock beside it, so its lock check read not applicable.

.. image:: img/signoff-2-top-b0.png
   :width: 420

The picture is the top's B0 routed database (``make top-eco2-picture``, supply nets left
out): the parser at the west, the four lanes, and the top's own cells and wires in the
channels and along the edges.
