Top, first timing ECO: worse than its start
===========================================

The timing ECO stage (``make top-eco``, ``flow/common/eco.tcl``) run once on the routed
database of top-route-1, with every signal net routed again (``ECO_REROUTE_ALL=1``), and
finished by the flow as the variant ``eco``. It checked whether repair on the routed
design's extraction closes the setup, slew and capacitance misses of top-route-1. It does
not: every figure came out worse, so the result is not used, and top-route-1 stays the
top's recorded sign-off. The database still has the M7 straps that drc fails.

.. image:: img/top-eco-1.png
   :width: 420

What the stage did, from its log (eight threads):

.. code-block:: text

   eco before: setup WNS -75.4 ps, TNS -2047.7 ps, hold WNS -61.5 ps, 236 slew and 1 capacitance violations
   repair_design: 157 slew violations, 31 cells resized, 109 buffers in 127 nets
   repair_timing -setup: 10 endpoints, 24 cells resized
   repair_timing -hold: 2,661 endpoints, 938 hold buffers
   eco after repair (new nets estimated): setup WNS +1.6 ps, hold WNS +15.0 ps, 37 slew violations
   detailed_placement: 6,112 nets with changed or moved pins; wires of all 13,791 signal nets removed
   global route (incremental) 652 s, detailed route 2,262 s, 0 violations

The figures before repair use the flow's constraints on the extraction of top-route-1,
which read setup 24 ps better than the sign-off's constraints do.

Timing by the sign-off command, ``signoff run signoff/gtpu_top.toml -D variant=eco --only
slack,electrical,clocks`` (a partial run, no sign-off), against top-route-1:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-1
     - top-eco-1
   * - Setup WNS, func SS
     - -99.1 ps, 109 endpoints
     - -204.7 ps, 418 endpoints, 29.05 ns in all
   * - Output setup, ``scan_out[10]``
     - -48.0 ps
     - -24.4 ps
   * - Slew over 320 ps at SS
     - 236 pins, worst 661 ps
     - 321 pins, worst 1,021 ps
   * - Capacitance
     - 1 pin
     - 58 pins, worst 43.6 fF at a repair buffer (23.0 allowed)
   * - Clock slew at TT
     - 159.1 ps, 64 pins
     - 166.5 ps, 69 pins

Flat timing (``make check-flat-timing`` on the ECO's netlist and extraction): setup
-204.7 ps at SS; hold -16.2 ps in func at FF, -34.9 and -64.1 ps in shift at SS and FF;
skew 135.8 ps at SS and 107.7 ps at FF; insertion delay 557.8 ps; partition clock pins
277.8 to 281.5 ps at SS.

What it shows: the long nets route no better the second time. Routed again from
scratch, without the timing-driven global route that placed them first, and around 938
new hold buffers, the nets between the register interface, the crossing and the east
strip came out longer and slower, and the small buffers that repair put on them drive
more wire than they may. Repair after routing cannot see its own new wires, so it stops
at estimates that extraction does not bear out. The misses have to be removed before
routing: global route's estimate of these nets has to match their extraction (the flow
read -18.0 ps there, extraction -99.1 ps), or they have to be buffered and kept on the
upper layers, with margin in the slew repair at global route. An ECO that touches only
the failing nets, and keeps every other wire, is the step after that.
