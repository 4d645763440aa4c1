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

Whole ECO sign-offs (first runs)
--------------------------------

Whole runs of ``signoff/gtpu_parser_eco.toml``, ``gtpu_lane_eco.toml`` and
``gtpu_top_eco.toml -D variant=eco2`` were started side by side without ``--record``:

- gtpu_parser, round 1: 28 checks pass, equivalence, DRC, LVS, IR drop and power at 1.0
  GHz included (setup +142.7 ps, hold +7.9 ps, 0 changed cells); the verdict is FAIL only
  on ``record``, since ``runs/signoff.csv`` has no row for ``gtpu_parser_eco`` yet: the
  run has to be repeated once with ``--record`` and the rows committed.
- gtpu_lane, round 1: 29 checks pass; the verdict is FAIL only on ``record``, for the same
  missing ``gtpu_lane_eco`` row.
- gtpu_top, round 2: power and IR drop ended in ERROR, because they read the parser's
  ECO report while the parser's run had emptied its folder to start; every other check
  that had finished passed. It has to run again after the partitions' ECO sign-offs.
