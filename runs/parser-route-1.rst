Parser, first route
===================

The parser from its committed RTL through clock tree, routing and GDS, with the scan
chains stitched and the clock tree built by ``flow/common``. It showed that the parser
routes clean and meets setup with margin, and that hold on the ingress registers is not
yet closed.

.. image:: img/parser-route-1.png
   :width: 360

.. list-table::
   :header-rows: 1

   * - Figure
     - func, SS
     - func, FF
     - shift, SS
   * - Setup WNS (ps)
     - +178.3
     - +380.3
     - +4581.3
   * - Hold WNS (ps)
     - -184.5
     - -111.0
     - -145.4
   * - Hold TNS (ps)
     - -104,208
     - -79,220
     - -1,583
   * - Insertion delay, max (ps)
     - 244.4
     - 151.7
     - 234.1
   * - Skew (ps)
     - 23.6
     - 19.1
     - 1.6

Cells 20,923 (19,905 logic, 1,527 hold buffers, 508 clock buffers), utilization 57.0%
after the clock tree, two scan chains of 2,574 and 2,573 flops with 11 lockup latches,
and no routing violation in ``5_route_drc.rpt``. The insertion delay is inside the
partition budget of 250 ps.

The hold misses sit on the header inputs, whose minimum input delay was being reworked
while this run went through. They are the next work on the parser; the sign-off run on
this database has not been read.
