Partition boundary hold: views against flat timing
=================================================

Flat timing of top-route-1 found hold misses on the lane-to-merge edge that the top's
sign-off, which times the partitions by their Liberty views, passed. We timed every
partition pin of the routed top of top-route-2 both ways, in OpenSTA with the flow's
parasitics (``checks/boundary_hold.sh``, which runs ``checks/boundary_hold.tcl`` once for
each model, mode and corner). Flat reads the three routed netlists and their SPEF as
``check-flat-timing`` does. Views read the top's netlist and SPEF with
``gtpu_lane_fast.lib`` and ``gtpu_parser_fast.lib`` at FF, and the slow views at SS. Both
read the top's SDC of the mode. The partitions and their views are those of lane-route-3
and parser-route-2.

The views are optimistic at every partition output, by 8.0 to 10.0 ps at the lanes at FF
and 10.4 to 13.0 ps at SS. On the worst pin the flat slack is -12.6 ps where the views
give -3.1 ps:

.. code-block:: text

   flat   2.3   8.8  12.0  317.1 v u_lane3/output553/Y (BUFx2_ASAP7_75t_L)
                                 360.2   data arrival time        -12.6   slack (VIOLATED)
   views  2.4   8.5 166.8  327.1 v u_lane3/le_data[55] (gtpu_lane)
                                 369.7   data arrival time         -3.1   slack (VIOLATED)

Cause
-----

``write_timing_model`` gives each output one clock-to-output table, and it holds the latest
arrival without derates. Timed alone at FF with the views SDC, ``le_data[37]`` of the lane
arrives between 165.0 and 176.4 ps without derates (156.7 and 185.3 ps with them), and the
fast view's arc is 175.5 ps (rise) and 176.2 ps (fall) at zero load. The clock pin tells the
same: its ``min_clock_tree_path`` of 85.06 ps is the 80.81 ps of ``report_clock_latency``
divided by the 0.95 early derate. The top then takes that late figure as the earliest change
and derates it by 0.95, so hold sees the output about 10 ps later than it can change. The
view's clock pin also loads the top's clock gate as a lumped 11.5 fF, which puts the pin
3.5 ps later than flat. The ideal clock edge at which the view was written (0 ps slew, 20 ps
in the top) takes about 4 ps off again.

We ruled out the other candidates by measurement. The 0.95 derate is the same factor on the
whole view arc as on each cell flat, so it does not open the gap by itself. Clock
reconvergence pessimism is 2.8 ps in both models, since the common path ends at
``clock_root`` either way. The shift clock path is not a cause. With ``scan_en`` released in
both models, shift gives exactly the func figures on the partition pins.

Shift mode hides the boundary from sign-off, however. With ``scan_en`` held at 1, as the
shift SDC holds it, OpenSTA passes no clock edge through the top's partition clock gates, and
all 1,832 partition pins are unconstrained on the views at both corners. The shift misses
of top-route-1 (-19.2 and -49.9 ps) are not boundary paths. They run from the ``scan_en``
port to the SE pins of the top's reset synchronizers and register file, and exist only
because the flat check releases ``scan_en``.

The partition inputs are optimistic on the views too, by 5.7 to 7.3 ps at FF and 11 to
15 ps at SS (a lane's ``scan_in`` by up to 17.9 ps), because a view's hold check is a fixed
figure that gets no derate. Flat, they keep at least 55.8 ps at FF. Parser inputs driven
by the top's ports differ by 20 to 52 ps for another reason. The port budgets count from the mean clock arrival, which flat takes
over all registers (``u_parser/u_gtp.out_qfi_bits[27]`` at FF) and on views over the top's
own.

Results
-------

.. list-table:: Hold slack on the 20 worst partition pins of each kind (by flat slack), ps
   :header-rows: 1

   * - Mode, corner
     - Pins
     - Worst flat
     - Views, same pin
     - Views less flat
   * - func FF
     - lane outputs
     - -12.6
     - -3.1
     - +8.0 to +10.0
   * - func FF
     - lane inputs
     - +55.8
     - +73.7
     - +5.7 to +17.9
   * - func FF
     - parser outputs
     - -1.6 (``busy``)
     - +2.5
     - +4.1 to +7.9
   * - func FF
     - parser inputs
     - +4.5
     - +44.2
     - +39.5 to +39.8
   * - func SS
     - lane outputs
     - +20.2
     - +30.8
     - +10.4 to +13.0
   * - func SS
     - lane inputs
     - +118.8
     - +134.4
     - +11.1 to +15.6
   * - func SS
     - parser outputs
     - +86.8
     - +99.1
     - +2.8 to +13.0
   * - func SS
     - parser inputs
     - +29.1
     - +80.8
     - +51.2 to +51.8
   * - shift FF and SS
     - every partition pin
     - as func (lane outputs -12.6 at FF)
     - unconstrained
     - (as func once ``scan_en`` is released)

At FF, 205 of the 1,807 constrained partition pins fail flat and 14 on the views, all of
them lane and parser outputs. No pin fails at SS.

Fix
---

We propose an early cell derate of 0.89 on the partitions' view cells in both top SDCs
(``constraints/gtpu_top_func.sdc`` and ``gtpu_top_shift.sdc``), in place of the common 0.95.
It matches no cell when the hierarchy is timed flat. The top's flow SDC sources the func
SDC, so hold repair sees it too. With it the views no longer pass what flat fails.

.. list-table:: Views with the 0.89 derate against flat, worst partition output, ps
   :header-rows: 1

   * - Corner
     - Flat
     - Views now
     - Views, 0.89
     - Failing pins, flat / views / views 0.89
   * - func FF
     - -12.6
     - -3.1
     - -13.6
     - 205 / 14 / 264
   * - func SS
     - +20.2
     - +30.8
     - +13.6
     - 0 / 0 / 0

On the 40 worst outputs the derated views read 0.6 to 2.7 ps below flat at the lanes. At
the parser they read up to 7.9 ps below at FF and 18.9 ps below at SS, since its arcs are
longer. Only the top must run again, from the stage that first reads the SDC, followed by
its sign-off and the flat check. The partitions and their views stay as they are. The top's
hold repair will then pad about 260 outputs by up to 14 ps each, about one BUFx2 (11 to
15 ps at FF) per bit.

Other fixes were weighed. The views cannot agree with flat by themselves, since one table
per arc and corner serves both setup and hold, and at SS setup needs the late arrival. A
minimum output budget of the lanes (``output_earliest`` in
``constraints/gtpu_lane_budgets.sdc``, now -3 ps) would move the merge's padding into the
lanes, where flat timing is exact. It needs a lane reroute, new views and a top rerun,
and the top would still time the remainder optimistically. A hold margin for the whole top
flow would pad its own 5,462 registers too, where views and flat already agree.

Not covered
-----------

Sign-off extracts its own parasitics, and these figures come from the flow's SPEF in
OpenSTA. The derate was tried on the views alone. No flow run has used it yet. Shift mode
still needs a way to time the partition boundary with ``scan_en`` held, and the flat
check's ``scan_en`` paths need a bound or a reason. Neither is changed here.
