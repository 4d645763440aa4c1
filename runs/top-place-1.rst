Top, first placement and global route
=====================================

The first run of ``gtpu_top`` with its five partitions placed as the plan draws them,
then globally routed to check the mid channel (design review finding R7). The partitions
were represented by abstracts of their real outlines and pins with Liberty models made
from their port budgets, since no routed partition existed yet. The figures of the top's
own logic and of the channels stand; its timing across the partition boundaries waits for
views of the routed partitions.

.. image:: img/top-place-1.png
   :width: 520

The die is 447.12 x 223.56 um. The parser sits on the west edge at mid-height and the
lanes form a 2 x 2 array east of it, lanes 2 and 3 mirrored so that every lane's clock
pin faces the mid channel. The top's own cells gather in the channels, under the parser
(register file and reset logic) and in the east strip (merge and port buffers).

Global route finished with no overflow on any layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              890217        128274           14.41%             0 /  0 /  0
   M4              863783        100602           11.65%             0 /  0 /  0
   M6              531786         41996            7.90%             0 /  0 /  0
   M7              351951         10738            3.05%             0 /  0 /  0
   Total          4598659        497174           10.81%             0 /  0 /  0
   [INFO GRT-0014] Routed nets: 13692

The channel report (``flow/top/congestion.tcl``) counts the routed wires that cross a cut
through each channel, by layer, against the tracks of that layer in the channel's width:

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
     - Nets
     - M2 wires / tracks
     - M4 wires / tracks
     - M6 wires / tracks
   * - mid channel, west half
     - 11.88
     - 153
     - 65 / 292
     - 71 / 237
     - 33 / 178
   * - mid channel, east half
     - 11.88
     - 321
     - 119 / 292
     - 130 / 237
     - 84 / 178
   * - parser to lanes (vertical, M3 / M5 / M7)
     - 11.95
     - 351
     - 253 / 317
     - 145 / 237
     - 29 / 178
   * - central crossing (vertical)
     - 11.92
     - 404
     - 295 / 317
     - 162 / 237
     - 47 / 178

.. image:: img/top-grt-1-congestion.png
   :width: 520

The mid channel holds. Its west half carries fewer nets than the plan's estimate of
about 200, and its east half more (321); the nets have not yet been sorted by bus, so the
reason for the difference is not known. Its busiest layer is M4 at 130 of 237 tracks
(55%). The vertical
channels load M2 and M3 most, up to 295 of 317 tracks at the central crossing, which is
the place to watch once detailed routing starts.

Synthesis of the top's own logic gave 10,307 cells (plan 11,000). Not checked in this
run: timing across the partition boundaries with real partition views, the clock tree,
and detailed routing.
