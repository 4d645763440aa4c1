Lane, fourth route: skew from 90.8 to 38.3 ps
============================================

The lane routed again from its clock tree on, at six threads, with the tree reworked so
that its own skew leaves room under the flat 100 ps: the lane alone had 87.4 ps at SS and
90.8 ps at FF in lane-route-3, and the top's spread comes on top of that. Everything
before the clock tree is unchanged.

.. image:: img/lane-route-4.png
   :width: 420

Cause
-----

The SRAMs were both the earliest and the latest sinks. The shared SRAM step
(``flow/common/post_cts.tcl``) hung the four east handle SRAMs on nets 90 to 140 um away,
since no ungated net lies near them, and those long wires also loaded two gate feeds.
Small gated branches (the counters) stood at 144 to 153 ps while the release queue's
branches, with roots beside their gate driving leaves across the east side, ran 178 to
212 ps.

What changed (``flow/lane/clock_tree.tcl``)
--------------------------------------------

- Split release-queue roots stand at the centre of their leaves.
- Each SRAM is fed from the nearest gate feed through up to three delay buffers beside
  the macro, chosen by timing to stand 10 ps ahead of the registers' mean, so the shared
  SRAM step skips the lane.
- Early gates get delay buffers in front of them until their branch is within 12 ps of
  the gated registers' mean.
- Chain buffers join the move under an M5 strap (20 buffers moved).
- The SRAM delay cells share their names with their output nets, so the lane now renames
  such nets before its final netlist, as the top does (``flow/common/unique_names.tcl``).

Figures
-------

.. list-table:: Flow final report (``make lane-final-report``), ps
   :header-rows: 1

   * - Figure
     - lane-route-3
     - lane-route-4
   * - Skew, func SS / FF
     - 87.4 / 90.8
     - 38.3 / 34.0
   * - Insertion at SS, min to max (mean)
     - 142.0 to 229.4
     - 173.1 to 211.4 (197.9)
   * - Setup WNS at SS, func
     - +97.1
     - +100.9
   * - Hold WNS at FF, func
     - +9.5
     - +10.7
   * - Hold buffers
     - 1,772
     - 1,320
   * - Cells, utilization
     - 24,511, 56.2%
     - 24,109, 56.1%

Sign-off
--------

The sign-off command's whole run on this database (``signoff run signoff/gtpu_lane.toml
--record``) gives **SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt, levels,
faults and record not applicable), on the bench that now includes the counter and
one-cycle reset cases, and on the top's RTL of commit 1546480. Setup at SS +100.9 ps, hold
at FF +9.5 ps, static IR drop 0.38% (2.66 mV), power 67.5 mW, clock skew 56.6 ps and port
skew 15.6 ps as the command measures them, mean clock latency 202.7 ps. The lane's row in
``runs/signoff.csv`` comes from this run.

The first try of this run stopped in the netlist reader (``Cannot add cell
\sram_delay_0_1 because a signal with the same name was already created``), since the new
SRAM delay cells share their names with their nets. The finish stage was run again with
the renaming hook, which renamed 33 nets, and the sign-off then passed. The timing views
the top uses were written before the renaming; the renaming changes no arc.
