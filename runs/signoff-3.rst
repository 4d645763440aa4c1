signoff-3: make signoff from a clean checkout of 2fd3ea6
========================================================

``make signoff`` ran as one command on a fresh clone of commit 2fd3ea6 with an empty build
folder, on a 15-core machine. 2fd3ea6 holds the design and flow of release 1.0.2 (commit
89972f3); the commits after 89972f3 change documents, comments and run records only. Every
level was rebuilt from the RTL at its fixed thread count through both databases, the
parser included, whose databases in run mend-2 were those of mend-1. Every configuration
has figures in ``runs/signoff.csv``, so each sign-off was a release run. The clone had no
lock folder beside it, so the ``lock`` check read not applicable, as it does in CI, and
each level counts one check fewer than in mend-2.

The command ended with ``signoff: every level of both databases and every check passed``
after 183 minutes (08:54 to 11:57).

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - parser-views, lane-views
     - 09:35, 09:37
     - pass
   * - parser-eco1, lane-eco1, their reports and views
     - 09:42, 09:41
     - pass
   * - signoff-parser (A0, release)
     - 10:22
     - SIGNOFF PASS, 27 checks; setup +176.8 ps, hold +7.9 ps, 5.50 mW
   * - signoff-parser-eco1 (B0, release)
     - 10:29
     - SIGNOFF PASS, 28 checks; setup +142.7 ps, hold +7.9 ps
   * - signoff-lane (A0, release)
     - 10:34
     - SIGNOFF PASS, 28 checks; setup +39.0 ps, hold +6.5 ps, 67.58 mW
   * - signoff-lane-eco1 (B0, release)
     - 10:40
     - SIGNOFF PASS, 29 checks; setup +32.7 ps, hold +6.5 ps, 69.08 mW
   * - top-finish, top-close1
     - 10:21, 10:40
     - pass
   * - top-eco1, top-eco2, its report
     - 10:51, 11:04, 11:05
     - pass
   * - checks (own checks on A0)
     - 11:24
     - every check passed
   * - signoff-top (A0, release)
     - 11:35
     - SIGNOFF PASS, 29 checks; setup +14.2 ps, hold +9.0 ps, 283.27 mW
   * - checks-eco (own checks on B0)
     - 11:50
     - every check passed
   * - signoff-top-eco2 (B0, release)
     - 11:57
     - SIGNOFF PASS, 30 checks; setup +11.9 ps, hold +9.0 ps, 289.80 mW, 22 changed cells
   * - handoff-a0, handoff-b0
     - 11:57
     - pass, views of every level for A0 and B0 in build/handoff

The rebuild repeated run mend-2 exactly. Each release run's figures, 98 to 111 per
configuration, equal mend-2's in every value but the bench's simulation time. The parser's
synthesized netlist is the same file as mend-1's and its final instance count the same
(48,021). The top's port-register clock latencies in the B0 run's timing are the same at
every corner, so the port latencies in the integration notes stand. The mutant survivors are
those of mend-2 at every level.

The own checks gave mend-2's figures on both databases. Their flat timing logs are the same
files, and only the simulation logs differ, in wall time and paths:

.. list-table::
   :header-rows: 1

   * - Check
     - A0
     - B0
   * - Flat setup at SS, hold at FF
     - +5.0 ps, +6.5 ps
     - +6.5 ps, +6.5 ps
   * - Flat skew at SS and FF
     - 87.6 ps, 55.3 ps
     - 87.4 ps, 55.3 ps
   * - Insertion delay at SS
     - 536.0 ps
     - 535.8 ps
   * - Capture hold at SS and FF
     - +24.4 ps, +6.1 ps
     - +24.4 ps, +6.1 ps
   * - Idle power
     - 11.7% (3.492 of 29.760 mW)
     - 12.1% (3.609 of 29.877 mW)
   * - Scan chains
     - 12 of 12
     - 12 of 12

The top's two release runs ended with::

    PASS  drc          3 of 3 items passed, 3289 s
            note: the deck ran on 207 of the die's 1035 windows; --seed draws others
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gtpu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

    PASS  drc          3 of 3 items passed, 3089 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS gtpu_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

.. image:: img/signoff-3-top-b0.png
   :width: 420

The picture is the top's B0 routed database from this run (``make top-eco2-picture``,
supply nets left out). It is the same, pixel for pixel, as mend-2's.

Not run
-------

The lock check, since the clone had no lock beside it. The DRC deck ran on 207 of the top's
1,035 windows, as in mend-2's two top runs. The partitions' final reports were not read.
