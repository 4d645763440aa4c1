Top, third route: new RTL links, trunk-and-tap clock tree, fitted RC
=====================================================================

The top taken again from synthesis to GDS at twelve threads, on the lane of lane-route-4
and the parser of parser-route-2, both signed off on this RTL. Against top-route-2 it
changes four things at their causes:

- RTL (commit 1546480): each long link registered at both ends (lane wake, force_open,
  the FIFOs' head kinds and ``not_empty`` terms, the east strip's reset).
- Clock tree: the partition gates on a hub and branch buffers, the top's own gates and
  ungated registers on 13 taps hung from a spine of their own, the builder's trees only
  under the taps and the gated nets, and every gate and leaf padded to one goal of 550 ps
  (``flow/top/pre_cts.tcl``, ``post_cts.tcl``).
- The top's layer RC fitted to extraction, long wires split after placement (738
  buffers) and after global route (89), resistance-aware global route
  (runs/top-correlation.rst).
- An early derate of 0.89 on the partition views for hold (runs/boundary-hold.rst).

.. image:: img/top-route-3.png
   :width: 420

Sign-off
--------

The sign-off command's whole run (``signoff run signoff/gtpu_top.toml --record``, 90
minutes, drc last) gives **SIGNOFF FAIL** on slack and electrical. Against top-route-2,
hold, capacitance, clock slew, port skew and levels now pass, and the slew misses fall
from 232 pins to 23.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - slack, setup func SS
     - FAIL
     - -64.9 ps, ``u_reset_control.east_rst`` to the enable of ``clone_1__18554_``; 9 of
       12,197 endpoints, 220.3 ps in all
   * - slack, output setup func SS
     - FAIL
     - -24.4 ps at ``scan_out[10]``, from ``u_merge.u_shared_queue.storage[0][291]``
   * - slack, hold
     - PASS
     - +8.1 ps at FF in both modes
   * - electrical
     - FAIL
     - slew at SS: 23 pins over 320 ps, worst 1,056 ps at ``_16354_/A1`` on the constant
       net behind ``test_mode`` (an INVx1 driving 407 um); capacitance passes
   * - clocks
     - PASS (the check reported FAIL only on pending rows that no longer matched)
     - port skew 26.2 ps (52.1 allowed), clock slew 30.0 ps at TT; mean arrival at the
       port registers 500.8 ps at SS
   * - drc, lvs, levels, goals
     - PASS
     - no marker; the partitions' sign-off reports match; outline 99,476 um2
   * - the other checks
     - PASS
     - IR drop 1.09% (7.6 mV), power 286.1 mW, equivalence, bench, gate-level simulation
       (1,194 s with the new bench), coverage, mutants, crossings and the rest


Clock tree
----------

.. list-table:: Routed clock arrival at SS, ps
   :header-rows: 1

   * - Figure
     - top-route-2
     - top-route-3
   * - Top registers, ``core_clk``
     - 450.1 to 586.1, mean 509.7
     - 486.6 to 563.7, mean 534.3 (five crossing write pointers at 351.5)
   * - ``reg_clk`` registers
     - 505.1 to 532.8
     - 519.9 to 542.0
   * - Lane clock pins
     - 278.5 to 280.5
     - 262.1 to 267.4
   * - Lane registers, from the views
     - 400.9 to 491.0
     - 413.7 to 460.1
   * - Parser clock pin, registers
     - 270.1, 442.6 to 476.3
     - 247.3, 419.8 to 453.6
   * - Hold buffers
     - 4,236
     - 6,022
   * - Clock buffers
     - 1,460
     - 1,443

The top's own registers now lie within 77 ps of each other (136 ps before), and port skew
and clock slew pass. They stand 25 to 150 ps after the partitions' registers, however.
The top's latest units, the east strip's 128-register FIFO entries, reach their registers
at about 560 ps through some thirteen BUFx24 stages, while a partition's pin may take at
most 300 ps (the tree aimed at 290 and routing brought the pins to 262 to 267 ps) and the
lane's registers sit only 173 to 211 ps behind its pin. The goal of 550 ps was set by
the top's own units. Hold repair after the tree then padded the lane outputs that the
east FIFOs capture: 5,949 hold buffers at the tree step against 3,640 in top-route-2. Five
registers of the crossing's write pointer were left at 351 ps, where a small gate's unit
was not padded.

Flow figures
------------

The flow's final report reads setup -64.9 ps (TNS -269.6 ps) at SS and hold +7.9 ps at FF
in func, with 29,580 cells and a utilization of 74.1%. Global route ended with no
overflow, and detailed route with no violation (32 minutes at twelve threads). The flow
read setup +0.7 ps after repair at the tree step and +3.5 ps after repair at global route.

The setup misses are a new class. ``u_reset_control.east_rst``, the reset register that
the RTL change gave the east strip, was placed beside the reset control in the south-west,
and its net crosses the die through eight repeaters (about 590 ps) before it reaches the
merge's clock gate enables and the crossing's ``bus_write`` registers:

.. code-block:: text

   547.7  u_reset_control.east_rst$_DFF_P_/CLK
   620.3  u_reset_control.east_rst$_DFF_P_/QN
   ...    wire4867, wire4710, wire11412, wire4277, wire11411, wire4276 (BUFx16f)
  1340.5  clone_1__18554_/ENA (ICGx4)        required 1275.6    slack -64.9

``scan_out[10]`` misses its output budget by 24.4 ps, since the top's scan chain 10 ends
in the east strip, far from its pin on the south edge. Two gate enables in the
distribution and the exception FIFO miss by 22.2 and 18.1 ps.

Own checks on the routed hierarchy
----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - flat timing, setup func SS
     - FAIL
     - -83.2 ps (the ``east_rst`` paths above); +135.6 ps at FF
   * - flat timing, hold func FF
     - FAIL
     - -26.0 ps, ``desc_tready`` to ``u_merge.u_desc_register.tvalid``: flat timing counts
       the port budgets from the mean arrival over every register, the sign-off from the
       top's own; hold at SS +2.1 ps
   * - flat timing, shift SS and FF
     - PASS, FAIL
     - hold +35.2 ps at SS, -0.1 ps at FF; setup met
   * - flat skew, SS and FF
     - FAIL
     - 251.8 ps at SS and 166.5 ps at FF, from a lockup latch at the crossing to a shared
       queue register
   * - flat insertion delay
     - PASS
     - 563.7 ps at SS, 374.9 ps at FF (595 allowed)
   * - partition clock pins
     - PASS
     - 245.0 to 263.9 ps at SS (300 allowed)
   * - scan shift, twelve chains
     - PASS
     - 12 of 12 chains shift, 2,756 flops in the top's longest
   * - idle power
     - FAIL
     - 6.524 mW idle, 20.0% of 32.564 mW at full load (15% allowed; 11.3% in top-route-1).
       By reasoning, most of the rise comes from the 345 BUFx24 delay cells that pad the
       top's gates in front of them, where they toggle when idle
   * - gating, SLVT
     - PASS
     - top 97.0% of flops gated, 4.8% SLVT
   * - utilization, channels, four-state
     - PASS
     - widest channel 11.96 um; no control output unknown after either reset order

68 of the top's 12,508 timed endpoints have less than 45 ps of setup slack at SS in func,
the work list of a 1.0 GHz ECO; the lane and the parser have none.

What the next attempt changes
-----------------------------

- Place ``east_rst`` in the east strip region, or give the crossing and the east strip a
  register each, so that the reset fans out where its loads are.
- End each scan chain on a flop next to its ``scan_out`` pin (``flow/common/scan_chains.tcl``,
  which reruns every level).
- Buffer the ``test_mode`` net by hand (``insert_buffer``), since repair leaves a port
  under case analysis alone.
- Bring the partitions' registers up to the top's: the lane may take up to 250 ps inside
  (211 ps now), and its pin came out 10 to 20 ps earlier than the tree aimed it. A lane
  tree that sits about 35 ps later, with the pins aimed at 300 ps as routed, would put the
  lanes' registers at about 505 to 545 ps, within the top's 486 to 564 ps.
- Pad the five crossing write-pointer registers with the rest.
- Pad each clock gate behind the gate, on its gated net, rather than in front of it, so
  that the delay cells stop with the clock when the gate closes.
