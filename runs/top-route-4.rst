Top, fourth route and its closure round: flat skew within 100 ps
=================================================================

The top taken again from synthesis to GDS at twelve threads, on the lane of lane-route-5
and the parser of parser-route-2, both signed off on this RTL, then closed at 0.96 GHz by
one scripted ECO round on the routed database (``make top-close1``). The routed base
with that round is the A0 database. Against top-route-3 the run changes, each at the
cause that top-route-3's record gives:

- Flat skew: the lane's whole tree stands about 33 ps later (lane-route-5); the top's
  estimate at a partition's clock pin may reach 312 ps, since the routed pins came 9 to
  31 ps earlier than estimated; the builder's clones of a tap and a gate, and the scan
  lockup latches, are padded with the rest (the five crossing write pointers and a
  lockup had been left at 351 ps); late gates are fed from an earlier net as late leaves
  were; units are left alone only within 12 ps of the goal (25 before)
  (``flow/top/post_cts.tcl``, ``flow/top/config.mk``).
- Idle power: the delay cells in front of a gate or of another delay cell are BUFx4
  rather than BUFx24; only a cell that drives registers stays a BUFx24. Padding behind
  the gates, which top-route-3's record proposed, was not done: it brings each gate's
  own clock earlier by the padding and takes that time from its enable path, and the
  enables of the top's gates come from logic across the die.
- Setup: the east strip's reset register ``u_reset_control.east_rst`` joins the east strip
  region for global placement (``flow/top/east_strip.tcl``).
- Output setup: each chain's flop nearest its ``scan_out`` pin is moved to the chain's end
  (``flow/top/scan_ends.tcl``; chain 10 now ends 18.0 um from its pin, chain 11 193.5 um
  instead of 287.4 um).
- Slew: ``test_mode``'s case analysis is lifted for the long-net repair, which then buffers
  its fan-out (``flow/top/long_nets.tcl``).

.. image:: img/top-route-4.png
   :width: 420

Flow
----

The tree step estimated the partitions' clock pins at 297.5, 286.7, 296.6 and 311.6 ps
(lanes 0 to 3, three or four BUFx4 delay cells) and 306.0 ps (parser), and the lane view's
registers at 198.1 ps behind its pin (172.2 ps with lane-route-4). Eight late gates of 129
or 130 registers were fed from earlier nets (583.0 ps to 542.4 ps for the latest). The
top has 368 delay cells in its tree in front of gates, leaves and partition pins, 339 of
them BUFx4; in top-route-3 the 345 that padded the gates and leaves were BUFx24.

Hold repair after the tree inserted 4,447 buffers (5,949 in top-route-3); the routed top
holds 4,725 hold buffers (6,022). Global route ended with no overflow (12.8% of the
routing resource in use) and read setup -1.8 ps after its repair; detailed route took
21.6 minutes at twelve threads. The flow's final report reads setup -70.8 ps (TNS -120.0
ps) at SS and hold +13.0 ps at FF, 28,490 cells, 73.9% utilization.

The routed setup miss is a path that global route timed within 2 ps: the distribution's
FIFO ``not_empty`` to lane 3's ``li_valid[3]`` crosses the die twice through ten wire
buffers (about 600 ps of wire). Sign-off on the routed base read the same -70.8 ps (7 of
12,199 endpoints) and 52 slew pins over 320 ps at SS, worst 352.9 ps at ``_17187_/A``
and at the distribution FIFO's scan enables; the output budget of ``scan_out[10]`` and the
``test_mode`` net now pass. That sign-off run was stopped once the closure round existed,
after every check but rtl, mutants, levels, goals and drc had run (hold, clocks, IR,
power, equivalence, LVS, bench and gate-level simulation passed).

The flat check on the routed base read skew 84.9 ps at SS and 68.8 ps at FF, and lane 3's
clock pin at 300.9 ps at SS against 300.

Closure round (A0)
------------------

``make top-close1`` runs the shared round script (``eco/common/round1.tcl``) on a copy of
the routed base with the base flow's constraints at 0.96 GHz (``eco/top/close1.tcl``): the
routed database with the flow's extraction, repair of slew, capacitance and setup (sizing
first) and hold, legalization with unchanged cells locked, and routing of the changed nets
only. Ahead of the repair it swaps ``u_lane3_clock_delay_0``, the delay cell beside lane
3's gate, from BUFx4 LVT to SLVT on the same footprint, for lane 3's pin.

.. list-table:: Closure round, ps (SS setup, FF hold; the round's own timing, with scan_en free as in the flow)
   :header-rows: 1

   * - Figure
     - Routed base
     - After the round
   * - Setup WNS / TNS
     - -70.8 / -136.9
     - +1.1 / 0 (changed nets estimated)
   * - Hold WNS
     - +7.5
     - +7.5
   * - Slew violations
     - 52
     - 0
   * - Instances changed
     -
     - 6 added, 13 resized, 0 moved of 28,495 (0.07%)
   * - Nets routed again
     -
     - 14

Own checks on the routed hierarchy (A0)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - flat timing, func SS and FF
     - PASS
     - setup +13.8 ps at SS, +165.5 ps at FF; hold +30.0 ps at SS, +6.1 ps at FF
   * - flat timing, shift SS and FF
     - PASS
     - hold +30.0 ps at SS, +7.9 ps at FF; setup met by over 4 ns
   * - flat skew, SS and FF
     - PASS
     - 84.7 ps at SS (an SRAM clock pin of lane 0 to ``u_distribute.li_valid[3]``), 68.8 ps
       at FF (251.8 and 166.5 ps in top-route-3)
   * - flat insertion delay
     - PASS
     - 550.5 ps at SS, 375.3 ps at FF (595 allowed)
   * - partition clock pins
     - PASS
     - 269.8 to 296.7 ps at SS (lane 3 the latest; 300 allowed)
   * - gating, SLVT, utilization and channels
     - PASS
     - top 97.0% of flops gated, 5.0% SLVT; widest channel 11.96 um (on the routed base,
       whose cells the round barely changes)
   * - scan shift, twelve chains
     - PASS
     - 12 of 12 chains shift, 2,756 flops in the top's longest
   * - idle power
     - PASS
     - 3.658 mW idle, 12.3% of 29.671 mW at full load (20.0% in top-route-3; 12.3% on
       the routed base before the round too)

Sign-off (A0)
-------------

The sign-off command's whole run on the closure round (``signoff run
signoff/gtpu_top.toml --record``, variant ``close1``, twelve cores, about 50 minutes, drc last)
gives **SIGNOFF PASS** (29 checks passed; frozen, antenna, rebuilt, faults and record not
applicable). ``signoff/pending`` was emptied before it, since the rows of top-route-3 no
longer matched anything; a first start of this run, with those rows still listed, was
stopped after slack and electrical had reported them as rows to remove.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-3
     - top-route-4, A0
   * - Setup at SS, func
     - -64.9 ps
     - +13.8 ps (+165.5 ps at FF; shift +4,224 ps)
   * - Hold at FF
     - +8.1 ps
     - +13.0 ps (+30.0 ps at SS)
   * - Slew, capacitance
     - 23 slew pins over
     - met
   * - Output setup (``scan_out``)
     - -24.4 ps
     - met
   * - Clock slew at TT, port skew
     - 30.0 ps, 26.2 ps
     - 24.3 ps, 17.6 ps
   * - Mean arrival at the port registers, SS / TT / FF
     - 500.8 / 393.1 / 331.2 ps
     - 491.8 / 385.7 / 324.2 ps (``reg_clk``: 490.1 / 383.1 / 321.2 ps)
   * - Static IR drop, power
     - 1.09%, 286.1 mW
     - 1.09% (7.6 mV), 283.3 mW
   * - Cell area, wire length
     - 4,330 um2
     - 4,153 um2, 336,031 um
   * - DRC, LVS, levels, goals
     - pass
     - pass (drc on 207 windows; the outline 99,476 um2)

The mutants check passes; its survivors in this run are
``u_distribute.u_fifo.head`` bit stuck at 1 in the lane compare of ``lane_pop`` (survivor
4), the parser emit reset constant (21), ``response_pending`` in the command unit (28), the
lane 0 gate control's ``lingering`` flag (93) and lane 2's input reset into
``s1_valid`` (97). The first is new against the survivors named in earlier records, and
the bench has no case yet that kills it.

The ECO's first round at 1.0 GHz on this database is recorded in eco1-top.
