Top, first route: routed to GDS, whole sign-off FAIL
===================================================

The top taken from synthesis to GDS on the routed partitions' views (parser-route-2,
lane-route-3, each rebuilt from its commit with the same figures), then the sign-off
command's whole run on it in both modes (``signoff run signoff/gtpu_top.toml --record``),
the flow's final report at each mode and corner, the routed clock figures
(``make top-clocks``) and the project's own checks on the routed hierarchy. The flow ran
at eight threads (``NUM_CORES=8``). The verdict is **SIGNOFF FAIL** (24 checks passed;
crossings, drc, slack, clocks and electrical failed): setup at SS, signal slew, clock slew
at TT, the width of the M7 supply straps and one crossing entry. Every miss is listed
below and in ``signoff/pending``. The whole run took 83 minutes; drc ended last.

.. image:: img/top-route-1.png
   :width: 420

The picture is the routed top: the parser on the west edge, the four lanes in a 2 x 2
array, the top's own cells in the channels and the east strip.

What is new in this run against top-place-4:

- The east strip is a placement region (``flow/top/east_strip.tcl``): the exception FIFO,
  the merge (except its crossing stage) and the unnamed cells in their fan-in, held east of
  the central channel during global placement and released before detailed placement.
- The top's own clock tree (``flow/top/pre_cts.tcl``, ``post_cts.tcl``): the builder's tree
  for the top's registers, without its delay buffers, and the five partition clock gates
  and the ``reg_clk`` gate fed from a BUFx24 trunk, each branch padded so that the
  partition's registers line up with the top's, its clock pin capped at 290 ps.
- Nets that share an instance's name are renamed before the final netlist is written
  (``flow/common/unique_names.tcl``; 43 nets), since a Verilog netlist cannot hold both.

Clock tree
----------

.. list-table:: Routed clock arrival (``make top-clocks``), ps
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Top registers (5,462), ``core_clk``
     - 455.7 to 547.3, mean 500.2, skew 91.6
     - 303.5 to 377.7, mean 345.0, skew 74.3
   * - ``reg_clk`` registers (216)
     - 483.0 to 510.7
     - 323.1 to 344.0
   * - Lane clock pins
     - 281.5 to 284.4
     - 183.8 to 184.9
   * - Parser clock pin
     - 273.1
     - 185.2
   * - Lane registers, from the views
     - 403.9 to 494.9
     - 268.9 to 360.5
   * - Parser registers, from the views
     - 445.6 to 479.4
     - 294.1 to 319.1
   * - Spread over all registers, from the views
     - 143.5
     - 108.8

Every partition clock pin is within 300 ps. The tree step estimated the top's registers
at a mean of 483.4 ps and the lane pins at 280.7 to 289.6 ps; routed, the registers came
out 17 ps later and the pins within 7 ps. The top's own tree is slow (insertion 547 ps at
SS): the capture clock of the worst setup path below passes fifteen BUFx24 stages from
the port, five of them delay buffers at the root.

Flow figures
------------

.. list-table:: Flow final report (``make top-final-report``), ps
   :header-rows: 1

   * - Figure
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - Setup WNS
     - -99.1
     - +121.6
     - +4480.2
     - +4581.6
   * - Setup TNS
     - -2234.0
     - 0
     - 0
     - 0
   * - Hold WNS
     - +33.2
     - +0.3
     - +33.2
     - +0.3

Cells 26,450 (19,694 logic cells, 4,087 hold buffers, 1,452 clock buffers, 94 lockup
latches), utilization 73.6% with the partitions. Global route ended with no overflow on
any layer, and detailed route with no violation (31 minutes at eight threads). At global
route the flow read setup -18.0 ps (at ``scan_out[10]``), and the extracted design reads
-99.1 ps: the long wires between the register interface, the central crossing and the
east strip were estimated short of their extraction, so that 216 slew misses repaired at
global route became 236 again after routing.

Sign-off
--------

.. list-table:: Whole sign-off, ``signoff run signoff/gtpu_top.toml --record``
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - slack, setup func SS
     - FAIL
     - -99.1 ps, ``u_command.request_valid`` to ``u_lane3_gate_control.open``; 109 of
       12,102 endpoints, 2.201 ns in all
   * - slack, output setup func SS
     - FAIL
     - -48.0 ps at ``scan_out[10]``
   * - slack, the other 28 items (hold at FF in both modes among them)
     - PASS
     -
   * - electrical
     - FAIL
     - slew: 236 pins over 320 ps at SS, worst 661 ps at ``_16493_/A``; capacitance: one pin,
       98.0 fF at ``place4129/Y`` (92.2 allowed)
   * - clocks
     - FAIL
     - clock slew at TT 159.1 ps at ``u_distribute.credit[3][2]`` (60 allowed), 64 of 5,556
       pins over
   * - crossings
     - FAIL
     - a second entry for the reset pins in shift mode matched nothing, since the command
       searches only the functional mode; the entry is removed. The reset entry itself
       passes for both pins.
   * - drc
     - FAIL
     - M7.W.2, 159 markers: the top's M7 supply straps are 1.088 um wide, and the deck allows
       0.64 um. The deck ran on 207 of the die's 1,035 windows.
   * - lock, placement, size, structure, design, grid, bench, parasitics, corners,
       exceptions, constrained, sdc, macros, routing, power, gatesim, coverage, ir, equiv,
       lvs, rtl, mutants, levels, goals
     - PASS
     - static IR drop 1.35% on VDD and 1.17% on VSS (2% allowed); power 280.5 mW over the
       workload, the partitions counted with their own runs

Own checks on the routed hierarchy
----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - flat timing, setup func SS
     - FAIL
     - -99.4 ps (the path above)
   * - flat timing, hold func FF
     - FAIL
     - -8.1 ps, ``u_lane1/u_queue.le_data[37]`` to the merge's lane 1 buffer
   * - flat timing, hold shift SS and FF
     - FAIL
     - -19.2 ps and -49.9 ps
   * - flat skew, SS and FF
     - FAIL, PASS
     - 124.9 ps at SS, from an SRAM clock pin in lane 3 to a merge register; 99.1 ps at FF
   * - flat insertion delay
     - PASS
     - 547.3 ps at SS, 377.7 ps at FF (595 allowed)
   * - partition clock pins
     - PASS
     - 270.5 to 281.2 ps at SS at the gate outputs that drive them (300 allowed)
   * - scan shift, twelve chains
     - PASS
     - 12 of 12 chains shift, 2,731 flops in the longest
   * - idle power
     - PASS
     - 2.956 mW idle, 11.3% of 26.084 mW at full load (15% allowed)
   * - gating, SLVT
     - PASS
     - top 97.8% of flops gated, 5.9% SLVT
   * - utilization, channels
     - PASS
     - lane 53.7%, parser 52.0%, widest channel 11.96 um

What it leaves open: the M7 straps, which ``flow/top/pdn.tcl`` now draws as the same metal
in straps of 0.544 um every 2.7 um, so that the top runs again from its floorplan; the
extracted setup and slew misses, for which the routed database gets a timing ECO
(``make top-eco``, ``flow/common/eco.tcl``); the top's clock slew at TT; flat skew at SS,
which the top's slow tree sets (its registers end 52 ps after the lanes' latest); flat
hold across the lane-to-merge edge.

A first run of the ECO stage on this database, outside the record, read setup -75.4 ps and
hold -61.5 ps with the flow's constraints on the extraction, repaired them to +1.6 and
+15.0 ps with new nets estimated (109 buffers for slew and capacitance, 938 hold
buffers), and then stopped in detailed routing with DRT-1231 (a flop's D pin without an
access point). The stage now routes every signal net again when ``ECO_REROUTE_ALL=1``,
as ``make top-eco`` sets it; that run is top-eco-1, which came out worse.
