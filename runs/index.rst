Runs
====

Each run that decided something has a record beside this table. Slack is at SS (setup)
and FF (hold) unless a record says otherwise, in ps; overflow is global-route overflow;
area is placed standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - `lane-place-1 <lane-place-1.rst>`_
     - gtpu_lane
     - placement
     - +183.5
     - 0
     - +3.5 (ideal clock)
     - 0 (estimate)
     - not run
     - 2,942
   * - `parser-place-1 <parser-place-1.rst>`_
     - gtpu_parser
     - placement (clock tree failed)
     - +255.7
     - 0
     - +20.0 (ideal clock)
     - 0 (estimate)
     - not run
     - 3,183
   * - `top-place-1 <top-place-1.rst>`_
     - gtpu_top
     - global route
     - not judged (stand-in views)
     -
     -
     - 0
     - not run
     - see record
   * - `parser-route-1 <parser-route-1.rst>`_
     - gtpu_parser
     - GDS
     - +178.3
     - 0
     - -184.5 (SS), -111.0 (FF)
     - 0
     - 0 (router)
     - see record
   * - `lane-route-1 <lane-route-1.rst>`_
     - gtpu_lane
     - GDS
     - +77.5
     - 0
     - +6.2 (func FF), -122.9 (shift FF)
     - 0
     - 0 (router)
     - see record
   * - `top-place-2 <top-place-2.rst>`_
     - gtpu_top
     - placement
     - -76.9
     - -76.9
     - -174.3 (before repair)
     -
     - not run
     - see record
   * - `top-place-3 <top-place-3.rst>`_
     - gtpu_top
     - placement
     - -71.7
     - -760.5
     - -195.2 (before repair)
     -
     - not run
     - see record
   * - `parser-route-2 <parser-route-2.rst>`_
     - gtpu_parser
     - GDS, whole sign-off (PASS)
     - +176.8
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 3,615
   * - `top-place-4 <top-place-4.rst>`_
     - gtpu_top
     - placement, global route
     - -30.9
     - -216.0
     - -204.4 (before repair)
     - 0
     - not run
     - 3,080
   * - `lane-route-2 <lane-route-2.rst>`_
     - gtpu_lane
     - GDS, whole sign-off (OPEN: IR)
     - +91.8
     - 0
     - +11.2 (FF)
     - 0
     - 0
     - 3,210
   * - `lane-route-3 <lane-route-3.rst>`_
     - gtpu_lane
     - GDS, whole sign-off (PASS)
     - +97.1
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 3,211
   * - `lane-route-4 <lane-route-4.rst>`_
     - gtpu_lane
     - GDS, whole sign-off (PASS)
     - +100.9
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 3,200
   * - `lane-route-5 <lane-route-5.rst>`_
     - gtpu_lane
     - GDS, whole sign-off (PASS)
     - +105.3
     - 0
     - +8.8 (FF)
     - 0
     - 0
     - 3,199
   * - `top-route-1 <top-route-1.rst>`_
     - gtpu_top
     - GDS, whole sign-off (FAIL: setup, slew, clock slew, M7 width)
     - -99.1
     - -2,234.0
     - +0.3 (FF)
     - 0
     - 159 (M7.W.2)
     - 3,802
   * - `top-route-2 <top-route-2.rst>`_
     - gtpu_top
     - GDS, whole sign-off (FAIL: setup, hold, slew, clock slew, port skew)
     - -31.4
     - -132.2
     - -11.2 (FF)
     - 0
     - 0
     - 3,818
   * - `top-route-3 <top-route-3.rst>`_
     - gtpu_top
     - GDS, whole sign-off (FAIL: setup, output setup, slew)
     - -64.9
     - -269.6
     - +8.1 (FF)
     - 0
     - 0
     - 4,330
   * - `top-route-4 <top-route-4.rst>`_
     - gtpu_top
     - GDS; sign-off of the routed base stopped before drc (setup, slew)
     - -70.8
     - -120.0
     - +13.0 (FF)
     - 0
     - not run
     - see record
   * - `top-route-4 <top-route-4.rst>`_, closure round (A0)
     - gtpu_top
     - closure round at 0.96 GHz, GDS, whole sign-off (PASS)
     - +13.8
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 4,153
   * - `top-eco-1 <top-eco-1.rst>`_
     - gtpu_top
     - timing ECO on top-route-1, GDS, partial sign-off (worse; not used)
     - -204.7
     - -29,050
     - +2.3 (FF)
     - 0
     - not run
     - see record
   * - `eco1-partitions <eco1-partitions.rst>`_
     - gtpu_lane, gtpu_parser
     - ECO round 1 at 1.0 GHz, partial sign-off (no change needed)
     - +59.2 / +142.7
     - 0
     - +9.5 / +7.9 (FF)
     - 0
     - not run
     - unchanged
   * - `eco1-top <eco1-top.rst>`_
     - gtpu_top
     - ECO round 1 at 1.0 GHz on A0, GDS, partial sign-off (FAIL: setup, slew)
     - -40.5
     - -40.5
     - met
     - not read
     - not run
     - see record
   * - `eco1-top <eco1-top.rst>`_, round 2
     - gtpu_top
     - ECO round 2 at 1.0 GHz, GDS, partial sign-off (timing and frozen pass)
     - +3.1
     - 0
     - +8.6 (FF)
     - not read
     - not run
     - see record
   * - `signoff-1 <signoff-1.rst>`_
     - every level
     - make signoff from a clean checkout, both databases, release runs
     - see record
     - 0
     - see record
     - not read
     - pass (both databases; the top's B0 in its rerun on 7a1b88c)
     - see record
   * - `signoff-2 <signoff-2.rst>`_
     - every level
     - make signoff from a clean checkout of 75a7c22, both databases, release runs
     - see record
     - 0
     - see record
     - not read
     - pass (both databases, every level)
     - see record
   * - `b1-attempt-1 <b1-attempt-1.rst>`_
     - all levels
     - lane routed to GDS; parser one routing short left; top spares placed only
     - not timed
     - not timed
     - not timed
     - not read
     - parser 1 short (router)
     - see record
   * - `b1-attempt-2 <b1-attempt-2.rst>`_
     - all levels
     - lane SIGNOFF PASS (recording run); top stopped with 6 corner spacings after six
       rounds; parser stopped after its second round
     - lane +63.4
     - 0
     - lane +8.8
     - not read
     - lane pass (36 of 176 windows); top 6 corner spacings (own check)
     - lane 3,222.44
   * - `b1-attempt-3 <b1-attempt-3.rst>`_
     - all levels
     - lane SIGNOFF PASS (release run); top routed (23 nets, 1 held neighbour released);
       parser stopped in its fifth routing round (10 nets left)
     - lane +63.4
     - 0
     - lane +8.8
     - not read
     - lane pass (36 of 176 windows)
     - lane 3,222.4
   * - `mend-1 <mend-1.rst>`_
     - all levels
     - B0 of release 1.0.1 routed at every level; parser and lane SIGNOFF PASS (release
       runs); top SIGNOFF PASS (release run)
     - parser +142.7, lane +6.7, top +2.4
     - 0
     - parser +7.9, lane +9.2, top +10.8
     - not read
     - parser and lane pass; top pass
     - lane 3,177.9, top 4,120.9
   * - `mend-2 <mend-2.rst>`_
     - all levels
     - A0 and B0 of release 1.0.2; lane and top routed again, parser's databases of
       mend-1; every level SIGNOFF PASS (release runs) on both databases
     - B0: parser +142.7, lane +32.7, top +11.9; A0: parser +176.8, lane +39.0, top +14.2
     - 0
     - B0: parser +7.9, lane +6.5, top +9.0; A0: the same
     - not read
     - every level pass, A0 and B0
     - lane 3,197.4, top 4,155.0 (sign-off cell area)
   * - `signoff-3 <signoff-3.rst>`_
     - every level
     - make signoff from a clean checkout of 2fd3ea6 (release 1.0.2), both databases,
       release runs; figures equal to mend-2's
     - B0: parser +142.7, lane +32.7, top +11.9; A0: parser +176.8, lane +39.0, top +14.2
     - 0
     - B0: parser +7.9, lane +6.5, top +9.0; A0: the same
     - not read
     - every level pass, A0 and B0
     - lane 3,197.4, top 4,155.0 (sign-off cell area)
