ECO round 1 on the partitions at 1.0 GHz: no change needed
=========================================================

The first timing ECO round (``make lane-eco1``, ``make parser-eco1``; ``eco/LEVEL/round1.tcl``
with the shared steps of ``eco/common/round.tcl``) was applied to copies of the signed-off
partitions with the 1.0 GHz constraints of ``eco/constraints/``: core_clk 1.000 ns,
reg_clk 2.000 ns, setup uncertainty kept at the locked 31.3 ps. The round reads the routed
database with the flow's extraction at each corner, repairs slew, capacitance, setup (sizing
first) and hold, legalizes with the unchanged cells locked, and routes only the nets whose
pins changed or moved.

Both partitions meet 1.0 GHz as they are, so the round changed nothing: no instance was
added, resized, moved or removed, and no net was routed again. Each keeps its base's
wires.

.. list-table:: Round 1, ps (setup at SS, hold at FF, func)
   :header-rows: 1

   * - Level and base
     - Setup at 0.96 GHz
     - Setup at 1.0 GHz after the round
     - Hold at 1.0 GHz
     - Changed instances
     - Partial sign-off (timing, frozen, goals)
   * - gtpu_lane, lane-route-4
     - +100.9
     - +59.2 (flow report), +59.2 (sign-off)
     - +9.5
     - 0 of 24,123
     - timing and frozen pass; two of the four goals judged and met
   * - gtpu_parser, parser-route-2
     - +176.8
     - +142.7 (flow report and sign-off)
     - +7.9
     - 0 of 22,399
     - timing and frozen pass; two of the four goals judged and met

In both partial runs the goals check ends FAIL because ``bench_lane_cycles_per_descriptor``
and ``die_area_um2`` are measured only by a whole run; ``period_ns`` (1.000) and
``eco_changed_cells`` (0) pass. The whole ECO sign-off of each partition, equivalence, DRC,
LVS, IR drop and power at 1.0 GHz included, was not run, and the top's round has not been
tried: it starts from a routed top that closes at 0.96 GHz first.

A first try at detailed routing of the unchanged lane started over every net along its
guide (a third of its first pass in eight minutes, with new violations), so the round
leaves detailed routing out when no net changed.
