Timing ECO rounds to 1.0 GHz
============================

One line per round and level, from the records eco1-partitions, lane-route-5 and
eco1-top. Setup is at SS and hold at FF, in func, in ps. "Before" is the round's own
timing on the database it starts from, whose constraints leave ``scan_en`` free as the
flow's do; "after" is the partial sign-off of the round (``--only timing,frozen,goals``)
where one ran. Changes count against the level's A0 database over all rounds so far.

.. list-table::
   :header-rows: 1

   * - Round, level
     - Setup WNS / TNS before
     - Setup WNS / TNS after
     - Hold WNS before / after
     - Added, resized, moved
     - Share of the 4%
     - Verdict
   * - 1, gtpu_lane (lane-route-5)
     - +22.6 / 0
     - +63.6 / 0
     - +8.8 / +8.8
     - 0, 0, 0
     - 0%
     - no change needed; timing and frozen pass
   * - 1, gtpu_parser (parser-route-2)
     - +142.7 / 0
     - +142.7 / 0
     - +7.9 / +7.9
     - 0, 0, 0
     - 0%
     - no change needed; timing and frozen pass
   * - 1, gtpu_top (A0)
     - -27.8 / -159.6
     - -40.5 / -40.5
     - +7.6 / +13.0
     - 0, 14, 0 (sign-off: 17 changed cells)
     - 0.05% (0.06%)
     - FAIL: setup at one gate enable, 59 slew pins
   * - 2, gtpu_top (round 1)
     - -40.5 / -53.5
     - +3.1 / 0
     - +7.6 / +8.6
     - 1, 15, 0 (sign-off: 19 changed cells)
     - 0.06% (0.07%)
     - timing, electrical and frozen pass

Whole ECO sign-offs
-------------------

Whole runs of ``signoff/gtpu_parser_eco.toml``, ``gtpu_lane_eco.toml`` and
``gtpu_top_eco.toml`` (round 2, the B0 database) at 1.0 GHz, each with ``--record``, the
partitions' first and the top's after them, since the top reads their reports. A first
attempt ran all three side by side: the top's power and IR checks then read the parser's
report while the parser's run had emptied its folder, and ended in ERROR.

.. list-table::
   :header-rows: 1

   * - Level, round
     - Verdict
     - Setup at SS
     - Hold at FF
     - Power
     - Changed cells
   * - gtpu_lane, 1
     - SIGNOFF PASS, 29 checks
     - +63.6 ps
     - +8.8 ps
     - 69.0 mW
     - 0
   * - gtpu_parser, 1
     - SIGNOFF PASS, 28 checks
     - +142.7 ps
     - +7.9 ps
     - 5.7 mW
     - 0
   * - gtpu_top, 2
     - SIGNOFF PASS, 30 checks (release, signoff-1); 31 with the lock check (release, signoff-2)
     - +3.1 ps
     - +8.6 ps
     - 289.8 mW with the partitions
     - 19

The top's run wrote its figures into ``runs/signoff.csv`` (the ``gtpu_top_eco`` rows), and
every check whose result was read before the machine was shut down passed (electrical,
slack, clocks, power, IR drop, LVS, equivalence, RTL, gate simulation, coverage and
mutants); DRC, goals, levels and its verdict were not read, and its log was lost with the
machine. The release run of ``make signoff`` on a clean checkout judges the same database
against these rows (see the run record of that run).

Own checks on B0
----------------

``make checks-eco`` runs the own checks on the ECO hierarchy (lane and parser round 1,
the top's round 2) with the 1.0 GHz constraints. All pass:

.. list-table::
   :header-rows: 1

   * - Check
     - B0 at 1.0 GHz
     - A0 at 0.96 GHz
   * - Flat setup, func, SS
     - +3.1 ps
     - +13.8 ps
   * - Flat hold, func and shift, FF
     - +7.9 ps
     - +6.1 ps (func), +7.9 ps (shift)
   * - Flat skew, SS and FF
     - 84.7 and 68.8 ps
     - 84.7 and 68.8 ps
   * - Flat insertion, SS
     - 550.5 ps
     - 550.5 ps
   * - Partition clock pins, SS
     - 269.8 to 296.7 ps
     - 269.8 to 296.7 ps
   * - Idle against full-load power
     - 12.7% (3.780 of 29.797 mW)
     - 12.3% (3.658 of 29.671 mW)
   * - SLVT share (top, parser, lane)
     - 5.1%, 9.6%, 6.9%
     - 5.0%, 9.6%, 6.9%
   * - Flops behind clock gates (top, parser, lane)
     - 97.0%, 99.7%, 98.8%
     - 97.0%, 99.7%, 98.8%
   * - Scan chains
     - 12 of 12
     - 12 of 12

Utilization and channels read the placed bases, which the rounds keep, and pass; the
four-state check runs on the RTL, which the ECO does not change, and passes. The flat
skew and insertion are the same as A0's, since the rounds leave the clock tree alone.
