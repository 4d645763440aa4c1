Lane, third route: whole sign-off passes
========================================

The lane routed again from the clock tree on, with its SRAM clock feed buffers moved over
the nearest M5 strap, and the sign-off command's whole run on it in both modes
(``signoff run signoff/gtpu_lane.toml --record``). It closes the one miss of lane-route-2,
static IR drop on VDD, and the verdict is **SIGNOFF PASS** (28 checks passed; frozen,
antenna, rebuilt, levels, faults and record not applicable). The row in
``signoff/pending`` is gone and the lane's row in ``runs/signoff.csv`` comes from this run.
The flow ran at six threads (``NUM_CORES=6``), as lane-route-2 did.

.. image:: img/lane-route-3.png
   :width: 420

What changed since lane-route-2: ``flow/lane/clock_tree.tcl`` now moves each SRAM clock
feed buffer over the nearest core M5 strap outside the macros' halos, where one lies
within 8 um; six of them moved. Everything before the clock tree is unchanged.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - lane-route-2
     - lane-route-3
   * - Static IR drop, VDD
     - 1.09% (7.6 mV), FAIL
     - 0.43% (2.98 mV), at ``sram_clock_buffer_3``
   * - Static IR drop, VSS
     - under 1%
     - 0.39% (2.73 mV)
   * - Setup WNS, SS, func
     - +91.8 ps
     - +97.1 ps
   * - Hold WNS, FF, both modes
     - +11.2 ps
     - +9.5 ps (an SRAM address input)
   * - Port skew at SS
     - 37.2 ps
     - 38.4 ps
   * - Mean clock arrival at SS
     - 191.4 ps
     - 192.3 ps
   * - Power over the workload run
     - 67.2 mW
     - 67.2 mW

.. list-table:: Flow final report (``make lane-final-report``), ps
   :header-rows: 1

   * - Figure
     - func, SS
     - func, FF
     - shift, SS
     - shift, FF
   * - Setup WNS
     - +97.1
     - +344.5
     - +4612.8
     - +4654.1
   * - Hold WNS
     - +32.4
     - +9.5
     - +41.9
     - +15.2
   * - Insertion delay, max
     - 229.4
     - 186.0
     - 229.4
     - 186.0
   * - Skew
     - 87.4
     - 90.8
     - 87.4
     - 87.5

Cells 24,511 (1,772 hold buffers, 633 clock buffers, 44 lockup latches), utilization
56.2%, wire length 129,339 um, no router or DRC violation. The lane's timing views for
the top were written again from this database, one corner a session: its registers sit
122.4 to 210.5 ps behind the clock pin at SS and 85.1 to 175.6 ps at FF.

The hold slack at FF (+9.5 ps) is above the 4 to 6 ps by which flat timing can read a
block's hold worse than the block alone; flat timing of the routed hierarchy is in the
top's record.
