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

![top level routed](runs/img/mend-1-top-b0.png)

*The top level of release 1.0.1's B0 (run mend-1): the parser on the west edge, the four
lanes in a 2 x 2 array, the top's own cells in the channels and the east strip.*

| Level | Instances | Cells, synthesis | Macros |
|---|---|---|---|
| gtpu_parser | u_parser | 17,939 (parser-place-1) | none |
| gtpu_lane | u_lane0 to u_lane3 | 18,707 each (mend-1) | 2 fakeram_256x64 and 12 fakeregfile_128x64 each, 56 in all |
| gtpu_top | top | 12,312 of its own (mend-1) | the five partitions |

## Targets and results

Figures come from the runs named beside them (records in runs/) or from the sign-off
command's function checks. The current databases are those of run mend-1: the lane and
the top routed from the mended RTL of commit 7b4f98e and the parser from its unchanged
RTL, each through its routed base and closure (A0, 0.96 GHz) and its timing ECO rounds
(B0, 1.0 GHz). Rows that name an earlier run give release 1.0's figures, which mend-1 did
not measure again. SRAM timing rests on typical-only views and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput into the block | 2 cycles per packet | 2.000 | bench `+test=workload` |
| Lane catch-up | 1 cycle per descriptor | 1.000, also with aging enabled and nothing held | bench `+test=catchup` |
| Lane input to release, full burst | 10 cycles | 9 cycles from the request on `li_*` (forward record 8) | lane bench `+test=latency` |
| Egress merge share | round robin over four lanes | equal shares in every mix of backlogged lanes | merge unit testbench |
| Setup WNS at SS after placement, lane | no worse than -52 ps | +183.5 ps | lane-place-1 |
| Setup WNS at SS after placement, parser | no worse than -52 ps | +255.7 ps | parser-place-1 |
| Setup WNS at SS after placement, top | no worse than -52 ps | -30.9 ps | top-place-4 |
| Utilization, lane | 54% | 53.7% placed | mend-1 (utilization check) |
| Utilization, parser | 52% | 52.0% placed | mend-1 (utilization check) |
| Top outline | 2:1, channels of at most 12 um | 447.12 x 223.56 um, channels 11.88 to 11.96 um | top-place-1, mend-1 (channel check) |
| Flops behind clock gates | at least 90% | lane 98.8%, parser 99.7%, top 97.0% | mend-1 B0 (gating check) |
| SLVT share | at most 35% | top 4.7%, parser 9.6%, lane 6.5% | mend-1 B0 (SLVT check) |
| Partition insertion delay | 250 ps | parser 226.2 ps, lane 234.1 ps at SS | parser-route-2, lane-route-5 |
| Top insertion to each partition clock pin | 300 ps | 259.0 to 281.7 ps at SS | mend-1 B0 (flat timing) |
| Clock skew | 100 ps | flat 101.0 ps at SS (missed, signoff/pending), 76.5 ps at FF; parser 22.9 ps, lane 37.6 ps each alone | mend-1 B0 (flat timing); parser-route-2, lane-route-5 |
| Flat core_clk insertion delay | 595 ps | 564.9 ps at SS | mend-1 B0 (flat timing) |
| Setup and hold at 1.0 GHz after routing, SS and FF, both modes | 0 ps | parser +142.7 / +7.9 ps; lane +6.7 / +9.2 ps; top +2.4 / +10.8 ps | mend-1 (B0 sign-off) |
| Flat setup and hold, func and shift | 0 ps | setup +2.4 ps at SS, hold +7.9 ps at FF | mend-1 B0 (flat timing) |
| Flat hold, capture | 0 ps | -52.6 ps at SS, -41.9 ps at FF (missed, signoff/pending) | mend-1 B0 (flat timing) |
| Idle against full-load standard-cell power | at most 15% | 12.7% (3.761 of 29.663 mW) | mend-1 B0 (idle power) |
| Whole sign-off, B0 | SIGNOFF PASS, release | parser PASS (29 checks); lane PASS (30 checks, 69.05 mW); top PASS (31 checks, 289.66 mW) | mend-1 |
| Timing ECO to 1.0 GHz, partitions | setup and hold met | lane: round 1 resized 2 cells (sign-off counts 4); parser: no change | mend-1 |
| Timing ECO to 1.0 GHz, top | setup and hold met, at most 4% of instances changed | round 2: setup +2.4 ps, hold +10.8 ps, slew met; 68 changed cells, 0.24% | mend-1 |
| Coverage, lines and branches | 90% | top 99.74% lines, 99.43% branches; lane 100% and 99.53% | sign-off coverage check (CI) |
| Mutants caught (own bench) | 26 of 30, 14 of 20 in control | top 28 and 18; lane 28 and 20 (CI, with the lane bench); at the release runs lane 27 and 19, parser 30 and 17, top 28 and 18 | sign-off mutants check (mend-1) |

## Status

Release 1.0.1 is release 1.0 with three faults of function mended, in the lane's aging
sweep and in the register file (commit 7b4f98e):

- A `CMD` write of operation 0 was answered SLVERR and left `CMD_STATUS` as the last
  command had set it. It now completes at once with `REJECTED`.
- While a lane's egress was its bottleneck, the sweep never got a slot, so held packets
  were not aged out. The sweep now also takes the slot after every three admitted
  requests while a packet is held.
- A session whose due window passed without a sweep visit stayed held for another 4,096
  ticks. The tick count and the hold time are now 13 bits, so a due session stays due for
  8,192 - `TIMEOUT` ticks.

The top testbench has a test for each that fails on release 1.0's RTL and passes now. The
lane and the top were routed again from the new RTL, through A0 and the timing ECO rounds
to B0 at 1.0 GHz, and the parser from unchanged RTL (run mend-1). Each level's B0 gives
SIGNOFF PASS in a release run at 1.0 GHz, the lock check included: gtpu_parser (29
checks), gtpu_lane (30) and gtpu_top (31). Release 1.0.1's design and flow are those of
commit f5af701. Later commits add records and documents, and d2f1508 and ece661a share
code between the ECO rounds' cell swaps and between the catch-up test's passes without
changing what either does. It is not signed off as
a whole, because the own flat timing check misses two targets (below), and the hand-off
was built from it all the same.

The own checks on B0 (`make checks-eco`, run mend-1) pass but for flat timing, which
misses two targets, each a row in signoff/pending. Flat skew at SS is 101.0 ps against
100 ps: the fix found, an SLVT twin for one clock delay buffer of the shared queue, changes
the clock tree and so belongs in the closure round, which was not run again. Hold in
capture mode misses by 52.6 ps at SS (release 1.0: 34.3 ps), from `scan_en` to the
register file's flops on `reg_clk` and `reg_rst_n` to its synchronizer, and needs a
decision on the capture budget or on a hold repair of those paths.

The hand-off of release 1.0.1 is B0 (`make handoff`). A0 is built as B0's start, and
B0's frozen checks compare with it, but release 1.0.1 does not sign A0 off. Release 1.0
(commit 75a7c22) stays buildable from its commit, with both of its databases signed off
in run signoff-2.

## Release 1.1 (deferred)

Release 1.1 was to take IPv4 headers with options off the fast path (reason `IP_OPTIONS`,
12) and add spare cells to every level, by ECO on release 1.0's B0 (database B1). Its
patches and steps in `eco/b1/` rest on release 1.0's RTL and databases, and run at commit
b9ddf2e (`make b1-src`, `make LEVEL-b1`). The Makefile and CI no longer include them, since
release 1.0.1's B0 is not the database they were made for. At b9ddf2e the lane's B1 gave
SIGNOFF PASS in a release run and the top's B1 was routed; the parser's B1 did not finish
routing, and B1 was not signed off at every level (runs b1-attempt-1 to b1-attempt-3).

## RTL freeze

The RTL was frozen at commit 2d4a16d, on which every level was first taken to GDS
(parser-route-2, lane-route-3, top-route-1). Two changes have been made since. Commit
1546480 registers each long link of the top (the gate controls' wake and force_open, the
FIFOs' head kinds and `not_empty` terms, the east strip's reset), for the setup misses of
top-route-1 and top-route-2, with review rows U1 to U6 in doc/design_review.rst. It moves
`hdr_tready` one cycle and the AXI4-Lite readies two cycles later after a core reset. The
partitions' RTL was unchanged then. Commit 7b4f98e (release 1.0.1) changes the lane and
the register file for three faults of function (Status), and both levels it touches were
routed again. A
later change to `rtl/` needs a reason from a report, a review row or a failing test, named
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

`make signoff` rebuilds the B0 database of every level from a clean checkout: the routed
bases and the top's closure round at 0.96 GHz (A0), and on them the ECO rounds at 1.0 GHz
(B0). It runs the sign-off command on each level's B0 (a release run where
runs/signoff.csv holds that configuration's figures, else a recording run followed by a
release run), the own checks on B0 (`make checks-eco`) and the hand-off (`make handoff`,
every level's B0 views under build/handoff). A0 is built as B0's start and not judged.
Independent steps run side by side; flow/common/signoff_all.sh gives the order, and
build/signoff-all/steps.txt each step's result. Each level runs at a fixed thread count
(lane 6, parser 4, top 12, set in its `flow/LEVEL/*.mk`), so that a rebuild repeats the
recorded run.
