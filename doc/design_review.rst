Ammonite-GTPU design review
===========================

The plan was worked through concrete cases before design work began (rows R1 to R15),
and the later changes to resets, the register path and miss handling were checked the
same way (rows S1 to S6), as was the register stage between the central crossing and the
east strip (rows T1 to T4). So were the register stages that the routed top called for
after RTL freeze (rows U1 to U6), and release 1.1 (rows V1 to V8). A serious row would have lost or duplicated packets,
hung an interface or missed a limit. Every row is covered by a run of the top testbench
(``+test=NAME``), a run of the lane testbench, one of the Murphi models (Lane message
model, Lane pipeline model) or a flow run.

Several budgets were recomputed and hold as planned: the lane macro area (4,775 um2 in a
150 x 100 um lane at 54%), the macro rows, the top's width (about 419 um of partitions
and channels in 440 um), the ingress pin pitch on the parser (about 0.15 um), the macro
clock-to-output paths at L2 and L5, the insertion delay with derate (578 ps against
595 ps), the slack of the partition gate enables (about 350 ps) and the longest top
wire (about 475 um, 330 ps buffered).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Session S gets sequence 10 and, three tokens later, 11, with two other
       sessions between them. The write for 10 and the read for 11 fall on one edge,
       11 sees the old word and is held while 10 is expected, and S stalls until aging.
     - serious
     - L2 merges the token at L4 and the write that landed on the token's own read
       edge, captured with its address at L1. L3 keeps a 2:1 mux for its own last
       result.
     - Lane pipeline model. ``+test=reorder`` with same-session spacings of one to four
       tokens, ``+test=random``
   * - R2
     - A session holds 2 to 8 when 1 arrives. With a record for each released handle,
       the release of 8 leaves at cycle 15, over the limit of 10. A stream with seven
       holds for each in-order packet needs 15 egress records in 16 cycles.
     - serious
     - One ``RELEASE`` or ``DROP`` record carries up to seven handles. The last release
       leaves at cycle 9, and the same pattern needs 9 records in 16 cycles.
     - Latency run of the lane testbench. ``+test=workload`` with reordering at full
       rate
   * - R3
     - A lane whose last record waits in its output register behind a full top FIFO is
       gated, and the top takes the same record every cycle. A descriptor sent to a
       sleeping lane is not yet in its busy flag when the gate closes, and it waits
       there.
     - serious
     - Busy includes input registers and registered output valids. The top counts
       requests in flight per partition and keeps the gate open two cycles longer.
     - ``+test=idle``: one descriptor into an idle lane or parser, back-pressure at the
       end of a burst
   * - R4
     - Random TEID valid bits at power-on make about a quarter of the sets look full.
       After a core reset in traffic, context bitmaps still mark held slots while the
       held count restarts at zero, and stale handles are released.
     - serious
     - After a core reset each lane clears both TEID ways and all context words
       (256 cycles) before it accepts anything. A core reset drops all sessions and
       held packets.
     - ``+test=core_reset`` in mid-traffic, then installs and traffic. The four-state
       reset simulation from unset memories
   * - R5
     - While only the core is in reset, the register file accepts a command that no
       lane will answer. A read then waits for ``rvalid`` and the bus hangs.
     - serious
     - The AXI4-Lite ready signals stay low while either reset is asserted and until
       the lanes have cleared. A command cut off by a core reset completes with
       ``ABORTED``.
     - ``+test=core_reset`` and ``+test=reg_reset``, with an access during and in the
       first cycle after each reset
   * - R6
     - A session is removed while it holds a packet, and another TEID is installed in
       its way. The held packet is never released, its buffer is lost, and the lane's
       held count stays above zero, which keeps its clock running.
     - serious
     - A remove, or an install over a live context, sends one ``DROP`` record with the
       held handles and lowers the held count.
     - ``+test=maintenance``, remove and reinstall with packets held
   * - R7
     - The west half of the mid channel carried the request bus (91), exception records
       (130) and four response buses (132), 353 signals against about 300 tracks.
     - serious
     - Responses leave on each lane's west edge, and those of lanes 1 and 3 merge at the
       central crossing. Parser exceptions cross as two 64-bit halves. Lanes 0 and 2
       share one record bus east. About 200 signals remain in each half.
     - First top global route (flow run), with its congestion recorded in runs/
   * - R8
     - For up to two edges after ``core_rst_n`` fell, ``hdr_tready`` could still
       accept a beat.
     - minor
     - Replaced by the fix of S3.
     - ``+test=core_reset`` and ``+test=reg_reset`` check every ready in the first cycle
       of reset
   * - R9
     - Both resets asserted, then ``reg_rst_n`` released. A divider hold judged on
       ``reg_clk`` never sees the release, because ``reg_clk`` is stopped.
     - minor
     - Both resets are judged from synchronizers on ``core_clk``, and the divider is no
       longer held at all: while both resets are asserted its enable is held high, so
       the register file is clocked and reset from power-on.
     - ``+test=reg_reset``, power-on with both resets released in either order
   * - R10
     - Six slots with 65534 expected. The window reaches 3 after the wrap, and 65535
       and 3 both map to slot 3.
     - minor
     - ``REORDER_SLOTS`` is 8. Only 4 and 8 divide 65536.
     - ``+test=reorder`` across the 16-bit wrap. Lane message model
   * - R11
     - With random TEIDs the first set fills at about 200 of 2,048 sessions.
     - minor
     - No change to the table. The control plane picks TEIDs through the published
       hash and gets ``SET_FULL``.
     - ``+test=maintenance`` fills a set and checks the status
   * - R12
     - A packet more than seven ahead of the expected number had no defined outcome.
     - minor
     - It releases everything held in order, is forwarded and restarts the window after
       itself.
     - Lane message model. ``+test=reorder``
   * - R13
     - A reg reset alone changed the timeout of lanes still running.
     - minor
     - ``CONTROL`` and ``TIMEOUT`` live in the core domain.
     - ``+test=reg_reset`` in mid-traffic with packets held
   * - R14
     - ``reg_clk`` is high for one core half-period in four, and a divide-by-two
       definition times it wrongly.
     - minor
     - The SDC defines it with ``-edges {1 2 5}``.
     - Early sign-off run. Flat timing script
   * - R15
     - Each counter read emptied the pipeline for about nine cycles, and software
       polling the counters could cost a lane half its rate.
     - minor
     - Context and counter reads pass through as ordinary tokens. Only install and
       remove drain the pipeline.
     - ``+test=catchup`` with counter reads running
   * - S1
     - A partition whose clock is gated does not see the core reset and keeps its state
       and tables.
     - serious
     - All partition gates are held open during a core reset and until the lanes have
       cleared. A lane reports busy during the clear.
     - ``+test=core_reset`` with an idle lane
   * - S2
     - After a reg reset alone, the response to the command it cut off arrives later and
       completes the next register command.
     - serious
     - The outstanding-command flag is kept in the core domain. The AXI4-Lite ready
       signals stay low until the old response has arrived and been discarded.
     - ``+test=reg_reset``
   * - S3
     - An asynchronous reset assertion changed port handshakes in mid-cycle, seen by
       logic and neighbours that were still running.
     - serious
     - Both reset edges are synchronized, ready and valid come only from registers, and
       the ports close one cycle before the logic behind them is reset.
     - ``+test=core_reset`` and ``+test=reg_reset`` check every ready in the first cycle
       of reset
   * - S4
     - A core reset between the two beats of a header leaves the tail beat to be taken
       as a first beat, and every later packet is misaligned.
     - serious
     - A beat with ``hdr_tlast`` high in the first-beat position is the tail of a cut
       packet and is dropped without a record.
     - ``+test=core_reset``
   * - S5
     - Misses fill a full exception stream and stop the lane, and the install that would
       end them waits behind them in the same lane.
     - serious
     - A miss that finds no room on the exception stream leaves on the descriptor
       stream and is counted in ``MISS_DIVERTED``.
     - ``+test=miss_deadlock``
   * - S6
     - Port budgets were shares of the period with no clock reference, so a whole
       insertion delay could fall on either side of the boundary.
     - serious
     - Budgets count from the mean clock arrival at the port registers, set in the
       constraints, and the integration notes publish that latency.
     - Port checks of the sign-off timing run
   * - T1
     - With two turns of four for the shared queue, lanes 0, 1 and 3 backlogged and lane
       2 idle, lane 0 got six records in twelve cycles and lanes 1 and 3 three each. The
       round-robin 4-to-1 merge of the requirements gives four each.
     - moderate
     - Each queue entry carries its lane bit, and the head asks for that lane's turn in a
       plain four-lane round robin. An entry becomes the head two cycles after it is
       written, so the registered grant knows the next head's lane a cycle ahead.
     - Merge unit testbench (``make ci-merge-unit``, in CI), which checks the share of
       every lane and failed on the two-turn merge; ``+test=catchup``
   * - T2
     - The plan's text read as if a late exception push could leave a packet counted
       nowhere, so that two packets too many are admitted while ``exc_tready`` is low.
     - moderate
     - None needed in the design. A packet keeps its exception place from its last beat
       until its pop is seen in the west, and a push only frees the descriptor place.
       The plan now states the rule and the depth of both FIFOs.
     - ``+test=miss_deadlock``, ``+test=exceptions``
   * - T3
     - ``EXCEPTIONS`` and ``MISS_DIVERTED`` count beside the register file and lag
       their port events by two cycles, which the interface did not say.
     - minor
     - The interface states the events counted and the lag.
     - ``+test=exceptions``, ``+test=miss_deadlock``
   * - T4
     - The crossing stage and the shared queue add about 1,000 cells to the top, above
       its planned 10,300.
     - minor
     - The top's synthesis after the change sets its planned size.
     - Top synthesis in the next top run
   * - U1
     - Lane 3 asleep and a register command for a TEID that hashes to lane 3. In the
       cycle ``request_valid`` is high the distribution forms ``send`` from it, the hash
       of the held TEID, lane 3's credit and ``core_open``, and the result had to reach
       lane 3's gate enable register across the die in the same cycle. top-route-1
       missed setup there by 99.1 ps at SS (109 endpoints). The 350 ps counted for the
       gate enables had assumed a register beside the gate.
     - serious
     - The distribution keeps a wake register per lane, high while a descriptor or
       command for the lane waits, and the gate control takes it as its request. A
       request leaves at the earliest in the cycle after it arrived, so the gate opens
       no later than before. The command's lane and set are taken from the register
       file's values when it starts.
     - ``+test=idle`` (one descriptor into each idle lane, a command alone into an idle
       block), ``+test=maintenance``, ``+test=catchup``. Setup of the next top route
   * - U2
     - ``force_open`` came from the reset control's ``lanes_ready`` and reached lane 3's
       gate enable register through the distribution's send logic and one unrepeated
       stage of 156 um on M2, 9.3 ps late at SS in top-route-2. With a register at the
       gate end instead, a core reset across a single edge asserts the synchronizer
       output for one cycle, ``core_rst`` is high for one cycle, and the gate of a
       sleeping lane opens the cycle after it has fallen. The lane keeps its tables, its
       held packets and its ``ready``.
     - serious
     - ``force_open`` lands in a register in each gate control, the five kept apart in
       synthesis. Each partition's ``core_rst`` stays asserted one cycle longer than the
       synchronizer output, and the core counts as closing for five cycles after it
       instead of four, so ``core_open`` stays low until a lane that was asleep has
       lowered ``ready``.
     - ``+test=core_reset`` (lane 3 asleep at the reset, then a reset of one cycle with
       lane 3 asleep and lane 2 catching up, after which both lanes' sessions must be
       gone), ``+test=reg_reset``, the four-state reset simulation. Without the stretch
       the one-cycle reset leaves the sleeping lane's session in place and the bench
       fails
   * - U3
     - After U2 the partitions leave a core reset one cycle later and the lanes finish
       their clear one cycle later. ``hdr_tready`` opens one cycle later and the
       AXI4-Lite ready signals at the next ``reg_clk`` edge, two cycles later (cycles
       279 and 280 against 278 in the four-state reset simulation, core released first).
       The parser's gate is held one cycle longer after the clear, so an idle parser
       drops ``hdr_tready`` one cycle later.
     - minor
     - None needed. The interface ties these ports to the end of the clear and to an
       idle parser, not to a cycle count, and no ready rises within 256 cycles of the
       release.
     - ``+test=core_reset``, ``+test=reg_reset``, ``+test=idle``, the four-state reset
       simulation
   * - U4
     - In top-route-2 the read pointer of lane 1's record FIFO, a one-hot register that
       drives the 128-bit head multiplexer (161 ps clock-to-output and a 122 ps buffer),
       went through the decode of the head's kind, the routing of a miss and the
       exception FIFO's pop into its count and ``not_empty``, 31.4 ps late at SS. The
       same decode fed the clock gate enables of the grant (27.0 ps late), of the
       descriptor output register (21.1 ps) and of the exception FIFO's read pointer
       (16.2 ps), and the exception output data (4.6 ps).
     - serious
     - Each record FIFO keeps a miss bit per entry and a register with the kind of the
       head it will have after each edge, the entry written on that edge included. The
       shared queue forms it from stored bits, since an entry becomes its head two
       cycles after it is written. In every FIFO the pop only selects between two
       ``not_empty`` terms formed without it. Records, their order and their cycles at
       the ports do not change.
     - Merge unit testbench (every lane's share as before in every mix),
       ``+test=exceptions``, ``+test=miss_deadlock``, ``+test=random``
   * - U5
     - ``exc_tready`` (55% taken outside) reached the clock gate enable of the exception
       output's spare entry 6.4 ps late at SS in top-route-2, and the gate enables of
       both output valids with 6.8 and 11.2 ps to spare. A gate enable is checked at the
       gate's clock pin, which is early in the tree, with about 50 ps of setup.
     - minor
     - ``tvalid`` is written without a hold term, so no clock gate is inferred for it.
       The spare entry takes every record that arrives while the main entry is full, so
       its enable comes from registers. The ports behave as before, and at full load the
       spare's flops are clocked more often.
     - Merge unit testbench (random ready, exception stream stalled), ``+test=random``,
       ``+test=exceptions``
   * - U6
     - One ``top_rst`` register served the whole top. Its loads in the east strip pulled
       it to the south-east corner, from where it reached the clock gate enables of
       ``request_valid`` and ``response_pending`` in the south-west with 0.5 and 0.8 ps
       to spare (top-route-2). ``hdr_tvalid`` reached the admission's claim counters
       through six gates with 23.5 ps to spare.
     - minor
     - The merge and the exception FIFO take their reset from a second register,
       ``east_rst``, kept apart in synthesis so that each copy sits beside its loads. The
       claim counters take the claim plus one from a kept signal, and ``hdr_tvalid`` only
       selects it.
     - ``+test=core_reset``, ``+test=workload``. Setup of the next top route

Release 1.1
-----------

The plan for release 1.1 (the IPv4 options patch and the spare cells, by ECO on B0) was
checked in the same way before any of it was built (rows V1 to V5).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The frozen check counts every new cell with a clock pin as a change of the clock
       tree, so the patch's seven registers and every spare flop fail it.
     - serious
     - Each B1 configuration's ``[frozen]`` table lists them under ``except``: the patch's
       registers by name (``eco/b1/gtpu_parser_b1_frozen.toml``, written from the
       parser's B1 build) and the spares as ``spare_*``.
     - The frozen check of every level's B1 sign-off
   * - V2
     - The router reroutes the neighbours of a changed net, the clock trunks included. The
       spares' tie nets spread over every level, so routing them the usual way would
       move wires of the whole die, and at the top B0 has only +3.1 ps of setup and a
       partition clock pin at 296.7 of 300 ps.
     - serious
     - Only nets without a wire are routed, in a scratch session in which every held net
       near them is a special net with its shapes as special wires
       (``eco/b1/route_held.tcl``). Their wires are copied back, and a comparison of every
       other net's shapes before and after must find no change. Where a new pin cannot be
       reached past a held wire, the non-clock neighbour that the router names is released
       and counted (``eco/b1/route_release.tcl``).
     - The comparison in each level's B1 step; the counts of routed and released nets in
       the change record; flat timing on the B1 hierarchy
   * - V3
     - ``make signoff`` would run past a session. The top's chain from the views to its
       second ECO round took 3 hours 54 minutes in signoff-2, and a recording run of the
       top doubles its sign-off of about 95 minutes.
     - serious
     - ``make signoff`` rebuilds A0 and B0 only as B1's start and signs off B1 alone. B1's
       rows in ``runs/signoff.csv`` come from an earlier recording run, so every sign-off
       is a release run, and the hand-off's views are built beside the top's sign-off.
     - The next ``make signoff`` run from a clean checkout
   * - V4
     - A fix in the shared round procedure (``eco/common/round.tcl``) would change the
       scripts that A0 and B0 are built from, so that ``make signoff`` would rebuild
       databases that no run signed off.
     - serious
     - B1's steps are scripts of their own in ``eco/b1/``. ``rtl/``, ``tb/``, ``flow/``
       (but for the ``make signoff`` driver), ``constraints/`` and the ECO rounds stay as
       release 1.0 left them.
     - ``make ci-release-sources`` in CI
   * - V5
     - A B0 cell that B1 resized could move in legalization, as three resized cells did in
       the top's first ECO round, and fail the frozen placement check.
     - serious
     - B1 resizes no B0 cell and locks every one of them by name while it legalizes. Its
       count fails on any B0 cell that was resized or moved, and counts as the frozen
       check does.
     - The frozen check of every level's B1 sign-off; ``b1_changes.txt`` of each B1 step

Rows V6 to V8 were found while B1 was built (runs b1-attempt-1 and b1-change), and are
faults of the steps, not of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V6
     - The patch connects new cells to B0 nets (the cones' leaves, seven clock leaves, the
       scan enables and chain links) and sweeps gates off others, but those nets kept
       their wires, which reach neither the new pins nor only live ones. Only new nets
       were routed, so the new pins would have stayed open.
     - serious
     - Every B0 net whose pins the patch changed loses its wire and is routed with the
       patch's nets (``b1_unroute_changed`` in ``eco/b1/count.tcl``), and listed.
     - The open-pin check of ``route_held.tcl`` on every routed net; sign-off's routing and
       LVS checks of the parser's B1
   * - V7
     - A held wire is never checked against a new cell's own metal: a V1 via's M1 over a
       spare flop, a held M2 wire over a flop's inner M2. Neither shape is the router's to
       move, so it reports nothing, and sign-off found 5 and then 13 shorts inside spare
       flops on the lane.
     - serious
     - While new cells are legalized, placement blockages cover every held net's M1 wires
       and V1 vias and every clock net's M2 wires, and cells with M2 metal are legalized
       again off every held M2 wire (``b1_block_wires``, ``b1_legalize_m2``).
     - Sign-off's routing and LVS checks of every level's B1
   * - V8
     - In the scratch session the router checks its wires against the held special wires
       for shorts and spacing, but not for the kit's convex corner spacing. The lane's B1
       routed clean and then failed 15 corner spacings at sign-off. Releasing the held
       neighbour does not help, since it is then routed just as blindly: on the lane the
       count went from 15 to 71 in three rounds.
     - serious
     - After each clean round, ``held_corner_violations`` (``eco/b1/route_held.tcl``)
       lists routed rectangles that face another net's convex corner within the corner
       spacing, and the routed net goes again with the square beyond that corner as an
       obstruction. Where it cannot keep out, the held net is released.
     - The corner check found all 15 of sign-off's corner spacings (and 19 more pairs
       on M2 within its 26 nm margin) on the lane's failed B1; sign-off's routing check
       of every level's B1
   * - V9
     - The parser's patch copied each changed register's whole fan-in cone from the new
       netlist down to registers and ports: 415 cells for 85 changed and 7 added
       registers, with 330 leaves. Synthesis maps the two netlists' logic differently, so
       only the new record gating needed new gates, and every leaf and swept gate changed
       a B0 net, which then had to be routed again (889 nets in b1-attempt-2).
     - serious
     - ``eco/b1/cones.py`` simulates both netlists on the same random patterns and proves
       each candidate with equiv_simple. A cone stops at a net that carries a B0 net's
       function where the database still has that net at its driver. Where a changed
       register's new gate has the function of its B0 gate, and that gate drives the
       register alone with its inputs on their nets, the B0 gate stays and only the
       inputs that differ are rewired. On the parser's B0 database the patch is then 151
       cells, 47 rewired inputs of B0 gates and 127 swept gates, and 162 B0 nets change
       pins, against 415 cells, 211 swept gates and 376 nets (run b1-attempt-3).
     - Sign-off's equivalence check of the parser's B1 against the new RTL

Mutant survivors
----------------

The sign-off command's mutant check on the top draws four mutants that the top
testbench leaves alive. For each, we looked for an input sequence within the interface
rules that makes an output differ, and found none. A fifth survivor, in the
distribution's ``lane_pop`` compare for lane 3, was reachable and is now caught by the
idle run's case of a packet waiting behind a lane stalled by egress back-pressure.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no legal input shows it
   * - ``gtpu_parser_emit``, reset value of ``pd_valid`` inverted
     - ``pd_valid`` feeds only the ingress claims and the distribution, which ``top_rst``
       resets. ``top_rst`` ends about five cycles after the synchronizer releases and
       the parser's reset after two, and the partition gates stay open while the lanes
       clear, so ``pd_valid`` falls while its consumers are still in reset.
   * - ``gtpu_command``, ``!response_pending`` stuck at 1 in ``response_valid``
     - The term matters only if a lane response beat arrives while ``response_pending``
       is high, which lasts from a command's third beat to the next ``reg_clk`` edge.
       Each command gets exactly three beats from one lane, and a second ``CMD`` write
       while one is outstanding is refused with SLVERR, so no fourth beat can arrive then.
   * - ``gtpu_gate_control``, lane 0's ``lingering`` stuck at 1
     - The gate stays open while the lane is idle. An idle lane holds no packets, so the
       extra clocks only move the phase of the aging tick counter, which the
       specification leaves free. The effect is idle power, which the testbench does not
       observe.
   * - ``gtpu_lane_pipeline``, lane 2's reset of ``s1_valid`` lost
     - Every lane sees at least two clock edges with its reset asserted. A stray token
       picked up on the first edge is not replaced on the second, since the lane input,
       ``enabled`` and ``held_count`` are then reset, and ``s2_valid`` is cleared on the
       same edge. The token causes only SRAM reads that no output uses.

At the release runs of release 1.0.2 (run mend-2, top bench alone) the lane's mutant check
leaves three of its 30 drawn mutants alive (27 caught) and two of its 20 control mutants.
Mutant 24 changes no lane output. Mutant 10 does, but only in the phase of the aging tick,
which the specification leaves free, so a test that killed it would fail designs that meet
the specification. Mutant 3 (``is_packet`` stuck at 1 in the ``hold_write`` logic of
``gtpu_lane_update``) and control mutant 110 (``s5_released != '0`` inverted in
``held_count``) have no better test and no explanation yet. Control mutant 92
(``held_count != '0`` stuck at 1 in ``sweep_wanted``) lets the sweep run with nothing
held. Since the sweep's turn now counts only after a wait for release-queue room, that
costs a request at most one slot after each wait, which the release queue hides, and a
sweep with nothing held releases nothing. The catch-up passes, which killed it on release
1.0.1, now measure 1.000 with it, and we found no input that shows it at the ports.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no legal input shows it
   * - ``gtpu_lane``, ``tick_cycle[6]`` inverted in ``tick_cycle == '1``
     - The tick then comes when ``tick_cycle`` is 959 rather than 1,023. The counter is
       untouched, so the tick still comes every 1,024 lane cycles and only its phase moves
       by 64 cycles. Aged releases leave up to 64 cycles earlier or about one tick later,
       and the hold time read back in a context word can be one tick higher. The
       Ammonite-GTPU interface (Sequence rules) leaves the phase of the tick count free,
       and the lane's clock stops while it is idle, so the phase also depends on each
       lane's idle history. The testbench checks an aged release against the earliest cycle
       that the timeout allows, and against a bound of whole ticks in its back-pressure and
       overdue cases, and masks the hold time in context reads.
   * - ``gtpu_lane_pipeline``, ``s1_token[2]`` stuck at 0 in ``s1_token == TOKEN_SWEEP``
       of ``context_read[0]``
     - A sweep of way 1 then also reads the way 0 context word of its set. That changes
       only the read data held in the register file, and ``read_high`` loads as before.
       Every token that uses the way 0 word at L2 reads it in its own L1 cycle (packet,
       install, remove, context read, sweep of way 0), and the way 1 sweep takes
       ``merged1``. A counter read carries the stale word from L2 to L4, but it writes no
       context, its session is not valid, and it makes no release-queue entry, so neither
       the context write data nor the queue data that the word reaches is written. The
       record traces of the 12 top-bench runs, maintenance included, are the same with and
       without the mutant.
