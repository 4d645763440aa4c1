Lane, fifth route: the whole tree 33 ps later
============================================

The lane routed again from its clock tree on, at six threads, with one change: a delay
buffer between the clock port and the lane's two trees. Everything before the clock tree
is unchanged, so the scan chains and the placement are those of lane-route-4.

.. image:: img/lane-route-5.png
   :width: 420

Cause
-----

Timed flat (top-route-3), the top's own registers stood at 487 to 564 ps at SS and the
lanes' at 414 to 460 ps, while the top may give a lane's clock pin at most 300 ps. The plan
gives a partition up to 250 ps from its clock pin to its registers, and the lane took 173
to 211 ps (lane-route-4). Moving the lane's whole tree later inside that budget is the part
of the flat skew that the lane can close; the top's part is in top-route-4.

What changed (``flow/lane/clock_tree.tcl``, root delay)
------------------------------------------------------

- After the SRAM feed taps and before repair, BUFx12 SLVT delay buffers go between the
  clock port and the loads of its net, beside the port, until their delay from the
  chain's input to the port net's former loads comes within half a buffer's step of
  ``CTS_ROOT_DELAY_PS`` (35 ps). One buffer gave 32.9 ps at placement.
- The delay is measured from the chain's input, not from the port: the first buffer also
  takes the trees' load off the port's driver, which the budgets' driving cell (BUFx4)
  models in the lane's own runs and the top's clock gate drives in the hierarchy. The
  first try measured from the port, saw the registers come earlier, and stopped with an
  error; the second try stopped the same way before the measure was changed. Neither got
  past the tree step.

Figures
-------

.. list-table:: Flow final report (``make lane-final-report``), ps
   :header-rows: 1

   * - Figure
     - lane-route-4
     - lane-route-5
   * - Skew, func SS / FF
     - 38.3 / 34.0
     - 37.6 / 32.4
   * - Insertion at SS, min to max (mean)
     - 173.1 to 211.4 (197.9)
     - 196.5 to 234.1 (219.9)
   * - Setup WNS at SS, func
     - +100.9
     - +105.3
   * - Hold WNS at FF, func
     - +10.7
     - +8.8
   * - Hold buffers
     - 1,320
     - 1,302
   * - Cells, utilization
     - 24,109, 56.1%
     - 24,092, 56.1%

Insertion here counts from the port behind the budgets' BUFx4 driving cell, which the
delay buffer now unloads, so the registers rose by 22 ps in this report. In the slow
timing view, which has no driving cell, the middle of the clock-to-register range rose
from 172.2 to 198.1 ps (the top's tree step of top-route-4), and the latest insertion,
234.1 ps, stays within the plan's 250 ps.

Sign-off
--------

The sign-off command's whole run (``signoff run signoff/gtpu_lane.toml --record``, three
cores) gives **SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt, levels, faults
and record not applicable). Setup at SS +105.3 ps, hold at FF +8.8 ps, static IR drop 0.38%,
power 67.5 mW, clock slew 31.2 ps, port skew 15.7 ps and mean clock latency 207.9 ps as
the command measures them (202.7 ps in lane-route-4, with the same driving cell). The
lane's row in ``runs/signoff.csv`` comes from this run.

ECO round 1 on this base
------------------------

``make lane-eco1`` applied the round to this database at 1.0 GHz. Its own timing, whose
constraints leave ``scan_en`` free as the flow's do, read setup at SS +22.6 ps and hold at
FF +8.8 ps before the round, so the round changed nothing (0 of 20,889 logic cells; no
net routed again) and the variant keeps the base's wires. The partial sign-off of the
variant (``signoff run signoff/gtpu_lane_eco.toml --only timing,frozen,goals``) reads
setup +63.6 ps and hold +8.8 ps at 1.0 GHz; timing and frozen pass, and goals ends in
error as in eco1-partitions, since the bench and outline figures come only from a whole
run. Why the round's own setup figure lies 41 ps under the sign-off's was not traced.
