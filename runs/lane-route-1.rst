Lane, first route
=================

The lane from its committed RTL through scan stitching, clock tree, routing and GDS with
the partition flow of ``flow/common``. It showed that the lane routes clean and meets
setup and hold in functional mode at both corners, and left two misses: the insertion
delay is over the partition budget and shift-mode hold fails at FF.

.. image:: img/lane-route-1.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - Figure
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - Setup WNS (ps)
     - +77.5
     - +330.1
     - +4570.4
     - +4623.0
   * - Hold WNS (ps)
     - +8.0
     - +6.2
     - +40.3
     - -122.9
   * - Hold TNS (ps)
     - 0
     - 0
     - 0
     - -3,296
   * - Insertion delay, max (ps)
     - 279.9
     - 189.4
     - 261.6
     - 177.0
   * - Skew (ps)
     - 97.5
     - 75.0
     - 79.2
     - 52.5

Cells 24,139 (1,594 hold buffers, 516 clock buffers, 44 lockup latches), utilization
55.8% after the clock tree, two scan chains of 2,154 and 2,153 flops, and no routing
violation in ``5_route_drc.rpt``.

The insertion delay at SS is 30 ps over the 250 ps that the plan gives a partition, and
the skew uses almost all of the 100 ps. The clock report shows the spread between an SRAM
read clock and the release-queue flops:

.. code-block:: text

    178.06         network latency u_handles.g_slot[4].u_handles.u_macro/rclk
            301.02 network latency u_queue.entry_first[2][81]$_DFFE_PP_/CLK

The worst shift-mode hold paths at FF run from a scan lockup latch to a flop (-122.9 ps)
and from the ``cfg_timeout`` inputs to their registers (-121.3 ps); neither has been
diagnosed yet. The sign-off run on this database has not been read.
