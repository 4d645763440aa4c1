Ammonite-GTPU integration notes
===============================

Ammonite-GTPU is one GTP-U tunnel termination engine, hardened in ASAP7 as a block of
440 x 220 um. The chip places four of them, one per 400G port. Header segments enter on
the west edge, descriptors and exceptions leave on the east edge, and the register bus,
clock, resets and test ports are on the south edge. Release 1.0.2 hands over A0, closed
at 0.96 GHz, and B0, brought from A0 to 1.0 GHz by timing ECO, which keeps A0's outline,
pins, macros, clock tree and power grid. The ports and registers are specified in
*Ammonite-GTPU interface*.

Clocks
------

The chip provides ``core_clk``, 1.0417 ns for A0 and 1.000 ns for B0, and 10 ns during
scan shift. The block makes ``reg_clk`` from it by keeping every second pulse, and drives
``reg_clk_phase``, which is high in the core cycle that ends on a ``reg_clk`` rising
edge. The AXI4-Lite master runs on ``core_clk`` with ``reg_clk_phase`` as its enable, and
drives and samples the bus only at the end of those cycles. Paths between the master and
the ``axil_*`` ports then span two core periods, and the chip times them as a multicycle
of 2 for setup and 1 for hold on ``core_clk``. No other clock crosses the boundary.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous, active-low inputs, and either can be
asserted alone and released in either order. The block synchronizes both edges of each
on ``core_clk``. ``core_clk`` must therefore keep running while a reset is asserted, and
a reset must stay low for at least two ``core_clk`` cycles to be seen. The reset inputs
carry only a maximum delay of one core period to their synchronizers, and the chip may
drive them from any clock or none. After a core reset the block takes no header and no
register access for the 256 cycles in which the lanes clear their tables. What each
reset does at the ports is given in the interface document (Resets). ``test_mode`` must
be low in functional use, because it bypasses the synchronizers.

Port timing
-----------

Each interface has a share of the period outside the block, for every signal of the
interface in both directions, ready signals included. For an input it runs from the
launching clock edge to the block pin, and for an output from the block pin to the
capturing edge. Every port is timed with a ``BUFx4_ASAP7_75t_R`` driving it and a 5 fF
load.

.. list-table::
   :header-rows: 1
   :widths: 16 24 12 8 10 15 15

   * - Interface
     - Ports
     - Clock
     - Edge
     - Outside
     - A0 (1.0417 ns)
     - B0 (1.000 ns)
   * - Ingress
     - ``hdr_*``
     - ``core_clk``
     - west
     - 45%
     - 469 ps
     - 450 ps
   * - Egress
     - ``desc_*``
     - ``core_clk``
     - east
     - 40%
     - 417 ps
     - 400 ps
   * - Exceptions
     - ``exc_*``
     - ``core_clk``
     - east
     - 55%
     - 573 ps
     - 550 ps
   * - AXI4-Lite
     - ``axil_*``
     - ``reg_clk``
     - south
     - 50%
     - 1,042 ps
     - 1,000 ps
   * - Register phase
     - ``reg_clk_phase``
     - ``core_clk``
     - south
     - 50%
     - 521 ps
     - 500 ps
   * - Scan, shift mode
     - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - 10 ns
     - south
     - 40%
     - 4,000 ps
     - 4,000 ps

These budgets count from the mean clock arrival at the block's port registers, not from
its ``core_clk`` pin. The chip must clock the registers that face the block with the same
latency, so that their clock arrives when the block's port registers see it (the arrival
at the block's ``core_clk`` pin plus the latency below). A difference moves time from one
side of the boundary to the other. The latencies are measured from the block's
``core_clk`` pin in the sign-off timing of B0 (run mend-2, the top's release run), as the
mean of the port registers' clock latencies.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Corner
     - Conditions
     - ``core_clk`` port registers, ps
     - ``reg_clk`` port registers, ps
   * - SS
     - 0.63 V, 100 C
     - 476.6
     - 486.4
   * - TT
     - 0.70 V, 25 C
     - 370.9
     - 379.7
   * - FF
     - 0.77 V, 0 C
     - 309.8
     - 317.9

Layers and power
----------------

The block uses M1 to M7, and its partitions stay on M1 to M6. M8 and M9 belong to the
chip, which may route over the block on them. The chip's M8 power straps, every 20 um
across the block, feed the block's M7 straps through vias where they cross. Pin layers
and strap positions are in the LEF.

The block takes 3% of the supply per rail for static IR drop, counted from the chip's M8
straps, with 2% in its top level and 1% inside each partition. The drop down to the M8
straps belongs to the chip's budget. The block's analysis counts 3 mW for each 256x64
SRAM and 2 mW for each 128x64 register file, 120 mW of macro power in all. With no
traffic and the clocks running, standard-cell power stays at most 15% of its value at
full load.

Test
----

The block has full scan and clock gating. In shift mode the chip drives ``core_clk`` at
10 ns (100 MHz) with ``scan_en`` and ``test_mode`` high. ``reg_clk`` then follows every
``core_clk`` pulse, and both resets act straight from their pins. In functional use
``scan_en`` and ``test_mode`` are tied low. The twelve chains are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chains
     - Level
     - Flops per chain (the flow's stitching report of parser-route-2, lane-route-5 and
       top-route-4)
   * - 0, 1
     - parser
     - 2,574 and 2,573
   * - 2, 3
     - lane 0
     - 2,154 and 2,153
   * - 4, 5
     - lane 1
     - 2,154 and 2,153
   * - 6, 7
     - lane 2
     - 2,154 and 2,153
   * - 8, 9
     - lane 3
     - 2,154 and 2,153
   * - 10, 11
     - top
     - 2,756 and 2,755

The longest chain takes 2,756 shift cycles, 27.6 us at 10 ns. Each scan flop passes the
chain on from its inverted output, so a chain inverts once per flop. Lockup latches,
clocked low by the branch that a chain leaves, stand wherever a chain moves to another
gated clock branch; they do not invert.

Views
-----

A0 and B0 are each handed over with the views below, which the Makefile builds from the
signed-off layout. Timing that rests on the SRAM macros is an estimate, because
their views are typical only.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Full layout, SRAM macros included
   * - LEF
     - Abstract with pins, obstructions on M1 to M7 and the M7 power straps
   * - Liberty
     - Timing model at SS, TT and FF, one corner per file
   * - Verilog
     - Routed netlist with the scan chains
   * - SPEF
     - Parasitics at each corner
   * - SDC
     - Constraints for ``func`` and ``shift``

``make handoff`` collects these views of every level, the partitions included, under
``build/handoff/A0`` and ``build/handoff/B0``, with the SPEF of each corner taken from the
sign-off extraction of that level and database. It fails where a level's views or its
sign-off extraction are missing.

What was run
------------

Run mend-2 built the lane and the top from committed files on release 1.0.2's RTL, and
took the parser's databases of run mend-1, whose RTL is unchanged. Every level's A0 and
B0 were signed off in release runs there, the own checks ran on both hierarchies, and the
hand-off views of both databases were built. Timing of the chip around the block, the
chip's power grid above M7 and any silicon were not run.
