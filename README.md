# Ammonite-GTPU

Ammonite-GTPU is the GTP-U tunnel termination engine of one 400G port of a mobile
user-plane gateway, built in ASAP7 with OpenROAD-flow-scripts. Header segments enter on
the west edge. A parser partition checks the outer IPv4 or IPv6, UDP and GTP-U headers
and walks the extension chain, and one of four session-lane partitions looks the tunnel
up, puts each session's packets back in sequence order and releases them as descriptors
on the east edge. Everything the fast path does not handle leaves on the exception
stream beside them. Software installs sessions and reads counters over AXI4-Lite on the
south edge. The block takes one packet every two cycles at 0.96 GHz, and reaches 1.0 GHz
by a timing ECO.

![top level routed](runs/img/mend-2-top-b0.png)

*The top level of release 1.0.2's B0 (run mend-2): the parser on the west edge, the four
lanes in a 2 x 2 array, the top's own cells in the channels and the east strip.*

| Level | Instances | Cells, synthesis | Macros |
|---|---|---|---|
| gtpu_parser | u_parser | 17,939 (parser-place-1) | none |
| gtpu_lane | u_lane0 to u_lane3 | 18,706 each (mend-2) | 2 fakeram_256x64 and 12 fakeregfile_128x64 each, 56 in all |
| gtpu_top | top | 12,312 of its own (mend-2) | the five partitions |

## Targets and results

Figures come from the runs named beside them (records in runs/) or from the sign-off
command's function checks. The current databases are those of run mend-2: the lane and
the top routed from the RTL of commit b9a7bcf, each through its routed base and closure
(A0, 0.96 GHz) and its timing ECO rounds (B0, 1.0 GHz), and the parser's databases of run
mend-1 from its unchanged RTL, signed off again in mend-2. Rows that name an earlier run
give figures that mend-2 did not measure again. SRAM timing rests on typical-only views
and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput into the block | 2 cycles per packet | 2.000 | bench `+test=workload` |
| Lane catch-up | 1 cycle per descriptor | 1.000 | bench `+test=catchup,catchup_held` |
| Lane input to release, full burst | 10 cycles | 9 cycles from the request on `li_*` (forward record 8) | lane bench `+test=latency` |
| Egress merge share | round robin over four lanes | equal shares in every mix of backlogged lanes | merge unit testbench |
| Setup WNS at SS after placement, lane | no worse than -52 ps | +183.5 ps | lane-place-1 |
| Setup WNS at SS after placement, parser | no worse than -52 ps | +255.7 ps | parser-place-1 |
| Setup WNS at SS after placement, top | no worse than -52 ps | -30.9 ps | top-place-4 |
| Utilization, lane | 54% | 53.8% placed | mend-2 (utilization check) |
| Utilization, parser | 52% | 52.0% placed | mend-2 (utilization check) |
| Top outline | 2:1, channels of at most 12 um | 447.12 x 223.56 um, channels 11.88 to 11.96 um | top-place-1, mend-2 (channel check) |
| Flops behind clock gates | at least 90% | lane 98.8%, parser 99.7%, top 97.0% | mend-2 A0 and B0 (gating check) |
| SLVT share | at most 35% | top 4.6%, parser 9.6%, lane 6.7% (A0: top 4.5%) | mend-2 B0 (SLVT check) |
| Partition insertion delay | 250 ps | parser 226.2 ps, lane 234.1 ps at SS | parser-route-2, lane-route-5 |
| Top insertion to each partition clock pin | 300 ps | 254.9 to 282.7 ps at SS | mend-2 A0 and B0 (flat timing) |
| Clock skew | 100 ps | flat 87.6 ps (A0) and 87.4 ps (B0) at SS, 55.3 ps at FF; parser 22.9 ps, lane 37.6 ps each alone | mend-2 A0 and B0 (flat timing); parser-route-2, lane-route-5 |
| Flat core_clk insertion delay | 595 ps | 536.0 ps (A0) and 535.8 ps (B0) at SS | mend-2 A0 and B0 (flat timing) |
| Setup and hold after routing, SS and FF, both modes, A0 at 0.96 GHz | 0 ps | parser +176.8 / +7.9 ps; lane +39.0 / +6.5 ps; top +14.2 / +9.0 ps | mend-2 (A0 sign-off) |
| Setup and hold after routing, SS and FF, both modes, B0 at 1.0 GHz | 0 ps | parser +142.7 / +7.9 ps; lane +32.7 / +6.5 ps; top +11.9 / +9.0 ps | mend-2 (B0 sign-off) |
| Flat setup and hold, func and shift | 0 ps | setup +5.0 ps (A0) and +6.5 ps (B0) at SS, hold +6.5 ps at FF | mend-2 A0 and B0 (flat timing) |
| Flat hold, capture | 0 ps | +24.4 ps at SS and +6.1 ps at FF on both (`scan_en` paths +115.6 and +44.4 ps) | mend-2 A0 and B0 (flat timing) |
| Idle against full-load standard-cell power | at most 15% | 12.1% on B0 (3.609 of 29.877 mW), 11.7% on A0 | mend-2 B0 (idle power) |
| Whole sign-off, A0 | SIGNOFF PASS, release | parser PASS (28 checks); lane PASS (29 checks, 67.58 mW); top PASS (30 checks, 283.27 mW) | mend-2 |
| Whole sign-off, B0 | SIGNOFF PASS, release | parser PASS (29 checks); lane PASS (30 checks, 69.08 mW); top PASS (31 checks, 289.80 mW) | mend-2 |
| Timing ECO to 1.0 GHz, partitions | setup and hold met | lane: round 1 swaps one cell to SLVT; parser: no change | mend-2 |
| Timing ECO to 1.0 GHz, top | setup and hold met, at most 4% of instances changed | closure round (A0): capture step and round, 18 added and 9 resized against the base; rounds 1 and 2: setup +11.9 ps, hold +9.0 ps, slew met; 22 changed cells against A0 (sign-off count), 0.08% | mend-2 |
| Coverage, lines and branches | 90% | top 99.57% lines, 99.24% branches; lane 100% and 99.53%; parser 100% and 100% (CI) | sign-off coverage check |
| Mutants caught (own bench) | 26 of 30, 14 of 20 in control | CI: top 28 and 18; lane 28 and 19 (with the lane bench); parser 30 and 17. Release runs: top 28 and 18, lane 27 and 18, parser 30 and 17 | sign-off mutants check (mend-2) |

## Status

Release 1.0.2 is release 1.0 with four faults of function mended, in the lane's aging
sweep and in the register file (commits 7b4f98e and b9a7bcf):

- A `CMD` write of operation 0 was answered SLVERR and left `CMD_STATUS` as the last
  command had set it. It now completes at once with `REJECTED`.
- While a lane's egress was its bottleneck, the sweep never got a slot, so held packets
  were not aged out. The sweep now also takes the slot after three admitted requests,
  once a request has waited for release-queue room since its last visit.
- Release 1.0.1 gave the sweep that slot whenever a packet was held, so a lane that caught
  up after egress back-pressure with a packet held took 1.15 to 1.17 cycles per
  descriptor. The turn now counts only after a wait for room, and catch-up is 1.000 with
  a packet held too.
- A session whose due window passed without a sweep visit stayed held for another 4,096
  ticks. The tick count and the hold time are now 13 bits, so a due session stays due for
  8,192 - `TIMEOUT` ticks.

The top testbench has a test for each that fails on the RTL before its mend and passes
now. The lane and the top were routed again from the RTL of b9a7bcf, through A0 and the
timing ECO rounds to B0 at 1.0 GHz (run mend-2). The parser's RTL did not change, and its
databases are those of run mend-1. Every level's A0 and B0 give SIGNOFF PASS in a release
run, the lock check included (table above), and both databases are handed over (`make
handoff`, `build/handoff/A0` and `build/handoff/B0`). The own checks pass on both. Release
1.0.2's design and flow are those of commit 89972f3. One `make signoff` on a clean clone
of 2fd3ea6, which changes only documents after 89972f3, rebuilt every level, the parser
included, and gave SIGNOFF PASS at every level of both databases with the same figures,
the own checks passing on both (run signoff-3).

The new layout needed four things that release 1.0.1's did not. The top's closure round
first repairs hold in scan capture, with the flat check's capture constraints, so that
`scan_en` and `reg_rst_n` no longer reach the register file early. It gives the lockup
latch at the end of chain 10 the clock net just below its gate, since the link from it
crossed the die in half a cycle. The lane's round 1 makes its one Vt swap itself, because
the shared repair's swap dropped two nets' wires. The shared round now also routes nets
that lost their wires. Release 1.0.1's own edits (lane 3's clock delay cell and two SLVT
swaps of the top's round 2) are not needed by this layout. They stay in
`eco/top/edits_1_0_1.tcl`, outside the build, and run at commit f5af701. Release 1.0
(commit 75a7c22) stays buildable from its commit, with both of its databases signed off
in run signoff-2.

## Release 1.1 (deferred)

Release 1.1 was to take IPv4 headers with options off the fast path (reason `IP_OPTIONS`,
12) and add spare cells to every level, by ECO on release 1.0's B0 (database B1). Its
patches and steps in `eco/b1/` rest on release 1.0's RTL and databases, and run at commit
b9ddf2e (`make b1-src`, `make LEVEL-b1`). The Makefile and CI no longer include them, since
release 1.0.2's B0 is not the database they were made for. At b9ddf2e the lane's B1 gave
SIGNOFF PASS in a release run and the top's B1 was routed; the parser's B1 did not finish
routing, and B1 was not signed off at every level (runs b1-attempt-1 to b1-attempt-3).

## RTL freeze

The RTL was frozen at commit 2d4a16d, on which every level was first taken to GDS
(parser-route-2, lane-route-3, top-route-1). Two changes have been made since. Commit
1546480 registers each long link of the top (the gate controls' wake and force_open, the
FIFOs' head kinds and `not_empty` terms, the east strip's reset), for the setup misses of
top-route-1 and top-route-2, with review rows U1 to U6 in doc/design_review.rst. It moves
`hdr_tready` one cycle and the AXI4-Lite readies two cycles later after a core reset. The
partitions' RTL was unchanged then. Commits 7b4f98e (release 1.0.1) and b9a7bcf (release
1.0.2) change the lane and the register file for four faults of function (Status), and
both levels they touch were routed again. A later change to `rtl/` needs a reason from a report, a review row or a failing test, named
in its commit message, and the levels it touches are routed and signed off again.

## Repository

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog RTL: `gtpu_pkg.sv`, `common/` wrappers, `parser/`, `lane/`, `top/` |
| tb/ | Reference model, top testbench, lane testbench (`tb/lane/`), memory models |
| model/ | Murphi models of the lane's sequence rules and pipeline |
| constraints/ | SDC by level and mode |
| flow/ | ORFS settings and hooks by level, the floorplan check and the CI targets |
| checks/ | Own checks for targets that the sign-off command does not measure |
| eco/ | Timing ECO to 1.0 GHz: constraints by level and mode, round scripts, make fragment; `eco/b1/` release 1.1's patches and steps, outside the build (they run at b9ddf2e) |
| signoff/ | Sign-off configuration (the levels' and their ECO's), locked limits and the pending list |
| designs/ | Design description of each level for the sign-off command |
| doc/ | Plan (the specification), interface, design review, models, integration notes |
| runs/ | Run table, records and pictures |

## Tools

The project needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, Yosys with read_slang, Verilator 5, Icarus Verilog, OpenSTA, KLayout, patch and rsync,
rumur (Debian package, for `make -C model` only) and the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

## Tests

The test command is `make -j 6 ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks at every level, the lane's
flow through placement with its constraint gate and floorplan check, early sign-off of
the lane (placed), the parser (synthesized) and the top (synthesized with the partitions
as black boxes from their RTL, so that paths through them are not judged there), the
merge unit testbench and the four-state reset check.

`make signoff` rebuilds both databases of every level from a clean checkout: the routed
bases and the top's closure round at 0.96 GHz (A0), and on them the ECO rounds at 1.0 GHz
(B0). It runs the sign-off command on each level's A0 and B0 (a release run where
runs/signoff.csv holds that configuration's figures, else a recording run followed by a
release run), the own checks on both (`make checks`, `make checks-eco`) and the hand-off of
both (every level's views under build/handoff/A0 and build/handoff/B0). It took 183
minutes on a 15-core machine in run signoff-3. Independent steps run side by side.
flow/common/signoff_all.sh gives the order, and build/signoff-all/steps.txt each step's
result. Each level runs at a fixed thread count (lane 6, parser 4, top 12, set in its
`flow/LEVEL/*.mk`), so that a rebuild repeats the recorded run.
