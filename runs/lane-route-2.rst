Lane, second route and whole sign-off
=====================================

The lane from its committed RTL to GDS with the clock tree reworked, and the sign-off
command's whole run on it in both modes. It closes the two misses of lane-route-1 (the
insertion delay and shift-mode hold) and leaves one: static IR drop on VDD is 1.09%
against the partition's 1%, at one SRAM clock feed buffer. That item stands in
``signoff/pending``, so the verdict is SIGNOFF OPEN (27 checks passed, IR open), and the
lane's row in ``runs/signoff.csv`` comes from this run (``--record``). The lockup latches
are now allowed in ``signoff/gtpu_lane.toml`` as in the parser's configuration.

.. image:: img/lane-route-2.png
   :width: 420

What changed since lane-route-1: the tree's buffers and clock gates are SLVT, leaf
clusters hold up to 20 registers within 30 um, and the lane's own hook
(``flow/lane/clock_tree.tcl``) cuts the tree to a root and a leaf level on each side of the
gates. Hold is repaired to 25 ps, and the flow holds fanout to 64, since nets of 113 loads
had routed at 334 ps of slew against 320. A first reroute with these settings found a
name clash in the hook (cells and nets both named ``clock_split_N``), which stopped the
sign-off's netlist reader; the hook now names them apart.

.. list-table:: Flow final report (ps)
   :header-rows: 1

   * - Figure
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - Setup WNS
     - +91.8
     - +343.3
     - +4613.2
     - +4654.3
   * - Hold WNS
     - +27.6
     - +11.2
     - +41.6
     - +15.0
   * - Insertion delay, max
     - 235.4
     - 191.1
     - 235.4
     - 191.1
   * - Skew
     - 92.9
     - 95.1
     - 92.9
     - 92.3

.. list-table:: Against lane-route-1
   :header-rows: 1

   * - Figure
     - lane-route-1
     - lane-route-2
   * - Insertion delay at SS, max (ps)
     - 279.9
     - 235.4
   * - Shift-mode hold at FF (ps)
     - -122.9
     - +15.0
   * - Setup at SS, func (ps)
     - +77.5
     - +91.8

The sign-off run gives setup +91.8 ps and hold +11.2 ps over both modes, clock skew 62.9
ps, port skew 37.2 ps, clock slew at TT 35.6 ps and a mean clock arrival of 191.4 ps at SS.
Placed cells 21,290 (1,754 hold buffers), cell area 3,210 um2 beside 4,775 um2 of macros,
utilization 56.2%, wire length 129,444 um, no router or DRC violation, 67.2 mW over the
workload run. Coverage by the top bench alone is 99.6% of lines and 99.0% of branches.

The one miss:

.. code-block:: text

   FAIL  ir  drop/VDD: 1.0854 % (at most 1), 7.6 mV at sram_clock_buffer_3 (120.528, 96.39)

The SRAM clock feed buffers stand beside the macros' clock pins, and two of them sit at
the halo of the east handle macros, 4.5 um of M1 and M2 rail from the nearest M5 strap,
each drawing about 30 uW. The next lane run moves each feed buffer over the nearest strap
outside the halos. The skew uses 95 of its 100 ps at FF, which leaves little room.
