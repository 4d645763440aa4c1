Lane, first placement
=====================

The first full-size run of ``gtpu_lane`` through global and detailed placement. It used
the lane RTL as it stood about 45 minutes before its first commit, so its figures are
not those of the committed RTL, which later runs repeat. It decided the lane's outline
and macro rows, and showed that the lane meets the clock with room to spare before the
clock tree.

Settings: ``flow/lane/config.mk`` with the synthesis script of ``flow/common``,
``NUM_CORES=4``, outline from ``flow/common/outline.tcl`` (3:2, 54%), macros by
``flow/lane/macros.tcl``, timing at SS with scan flops, clock gates, 5% OCV (10% on the
SRAM views), 31.3 ps uncertainty and the partition budgets.

.. image:: img/lane-place-1.png
   :width: 480

The two rows run, from west to east, TEID way, two context banks and four handle slots,
with 10.8 um pin channels between facing pairs. Logic fills the middle band and both ends.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells (plan 20,000)
     - 18,683
   * - Placed cells (logic and taps)
     - 21,953 (18,750 and 3,203)
   * - Flops, clock gates, flops behind gates
     - 4,307, 44, 98.8%
   * - Die
     - 152.28 x 101.52 um
   * - Utilization (target 54%)
     - 53.66%
   * - Setup WNS, TNS at SS, functional mode
     - +183.5 ps, 0
   * - Hold WNS at FF, ideal clock
     - +3.5 ps
   * - SLVT share
     - 4.4%
   * - Global route estimate
     - 11.9% of tracks, M2 20%, no overflow
   * - Run time, synthesis to placement
     - 6 min

The worst path runs from the L5 record register to a release-queue entry through a
buffer tree of 75 loads:

.. code-block:: text

   Startpoint: u_pipeline.own_record[116]$_DFFE_PP_
   Endpoint: u_queue.entry_first[5][60]$_DFFE_PP_
       28   22.9  150.2   80.4  150.2 ^ place3109/Y (BUFx2_ASAP7_75t_L)
                                 968.1   data required time
                                -784.5   data arrival time
                                 183.5   slack (MET)

A first version of the synthesis script gated only 88.6% of the flops, because flops
whose synchronous reset overrides the load enable were left ungated. The script now
rewrites such an enable as "enable or reset", which gives the 98.8% above. Not checked
in this run: the clock tree, routing and the hold repair (the clock tree step of a later
run of the same database took 1,180 hold buffers).
