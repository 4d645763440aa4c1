Top, placement after the crossing register stage
================================================

The top placed again on the routed parser's views and the lane's views of lane-route-1,
after every wire between the central crossing and the east strip was made register to
register (a credit-based crossing stage for lanes 0 and 2, a five-entry shared queue in
the east strip, a registered four-lane round robin, exception halves and counter events
landing in registers). It checked whether that closes the top's placed timing. It does:
WNS at SS is -30.9 ps against the goal of -52 ps, so every level is now placed within 5%
of the period.

.. image:: img/top-place-4.png
   :width: 520

The picture shows the placed cells by unit: merge red, crossing stage orange, exception
FIFO pink, distribution blue, register file green, command path purple, the rest grey.

.. list-table:: Placed timing at SS (scan_en low), ideal clocks, ps
   :header-rows: 1

   * - Run
     - WNS
     - TNS
     - Worst path
   * - top-place-3
     - -71.7
     - -760.5
     - merge grant across the mid channel to the exception output register
   * - top-place-4
     - -30.9
     - -216.0
     - exception FIFO ``not_empty`` to the exception output register

Cells 20,505 placed (13,749 logic cells, 6,756 taps), 12,165 at synthesis; 5,462 flops,
97.8% of them behind clock gates; SLVT 6.8%; hold before repair -204.4 ps at FF. Global
route of the placed design (``make top-timing``) ended with no overflow on any layer after
its extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              1108740        157868           14.24%             0 /  0 /  0
   M4               851513         98308           11.55%             0 /  0 /  0
   M5               814618         85097           10.45%             0 /  0 /  0
   Total           4507733        504506           11.19%             0 /  0 /  0

The channel report (``make top-congestion``) counts routed wires across a cut of each
channel against the tracks in its width:

.. code-block:: text

   channel            cut_at    width   nets wires1 tracks1 wires2 tracks2 wires3 tracks3
   mid_west            259.4    11.88    112     72    292     59    237     35    178
   mid_east            273.6    11.88    208     69    292    100    237     52    178
   parser_to_lanes      98.6    11.96    341    242    317    131    237     23    178
   central             118.6    11.93    455    299    317    181    237     69    178

The mid channel holds with room (finding R7), and its east half carries 208 nets against
321 in top-place-1, since the two 32-bit counters no longer cross the die. The central
vertical channel is the fullest: 299 of 317 M3 tracks at its cut. The placer put the
exception FIFO (pink) in the central channel rather than in the east strip where the plan
draws it, so its head still crosses the mid channel combinationally to the exception
output register. That path is the worst one left, and the next top run should hold the
FIFO in the east strip by a region.
