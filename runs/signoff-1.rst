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
   * - signoff-top-eco2 (B0, release), checks-eco
     - started 16:41
     - see below

Each release run's figures lie within the record's 2%: the rebuild repeats the recorded
runs. The own checks on A0 gave the same figures as top-route-4 A0: flat setup +13.8 ps at
SS, flat hold +7.9 ps in shift at FF, flat insertion 375.3 ps at FF (550.5 ps at SS),
idle power 12.3% (3.658 of 29.671 mW), twelve scan chains of twelve.

The top's A0 port latencies (``clocks`` check, mean at the port registers) are 491.8 ps
(``core_clk``) and 490.1 ps (``reg_clk``) at SS, 385.7 and 383.1 ps at TT, 324.2 and 321.2
ps at FF, as doc/integration.rst gives them.

B0 and hand-off
---------------

When this record was written, the top's B0 release run and the own checks on B0 were still
running, and the hand-off views (phase 4) had not started.
