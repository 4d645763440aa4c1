# Ammonite-GTPU

Ammonite-GTPU is the GTP-U tunnel termination engine of one 400G port of a mobile
user-plane gateway, built in ASAP7 with OpenROAD-flow-scripts. Header segments enter on
the west edge. A parser partition checks the outer IPv4 or IPv6, UDP and GTP-U headers
and walks the extension chain, and one of four session-lane partitions looks the tunnel
up, puts each session's packets back in sequence order and releases them as descriptors
on the east edge. Everything the fast path does not handle leaves on the exception
stream beside them. Software installs sessions and reads counters over AXI4-Lite on the
south edge. The block takes one packet every two cycles at 0.96 GHz, and is to reach
1.0 GHz by a timing ECO.

![top level routed](runs/img/top-route-4.png)

*The top level routed (run top-route-4): the parser on the west edge, the four lanes in a
2 x 2 array, the top's own cells in the channels and the east strip.*

| Level | Instances | Cells, synthesis | Macros |
|---|---|---|---|
| gtpu_parser | u_parser | 17,939 (parser-place-1) | none |
| gtpu_lane | u_lane0 to u_lane3 | 18,683 each (lane-place-1) | 2 fakeram_256x64 and 12 fakeregfile_128x64 each, 56 in all |
| gtpu_top | top | 12,165 of its own (top-place-4) | the five partitions |

## Targets and results

Figures come from the runs named beside them (records in runs/) or from the sign-off
command's function checks. The current databases are parser-route-2, lane-route-5 and
top-route-4 with its closure round (`make top-close1`), which together form the A0
database at 0.96 GHz, on commit 1546480's RTL with the flow and closure scripts of commit
8dac954. SRAM timing rests on typical-only views and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput into the block | 2 cycles per packet | 2.000 | bench `+test=workload` |
| Lane catch-up | 1 cycle per descriptor | 1.000 | bench `+test=catchup` |
| Lane input to release, full burst | 10 cycles | 9 cycles from the request on `li_*` (forward record 8) | lane bench `+test=latency` |
| Egress merge share | round robin over four lanes | equal shares in every mix of backlogged lanes | merge unit testbench |
| Setup WNS at SS after placement, lane | no worse than -52 ps | +183.5 ps | lane-place-1 |
| Setup WNS at SS after placement, parser | no worse than -52 ps | +255.7 ps | parser-place-1 |
| Setup WNS at SS after placement, top | no worse than -52 ps | -30.9 ps | top-place-4 |
| Utilization, lane | 54% | 56.1% routed | lane-route-5 |
| Utilization, parser | 52% | 51.92% | parser-place-1 |
| Top outline | 2:1, channels of at most 12 um | 447.12 x 223.56 um, channels 11.88 to 11.96 um | top-place-1, top-route-3 |
| Flops behind clock gates | at least 90% | lane 98.8%, parser 99.7%, top 97.0% | top-route-4 (gating check) |
| SLVT share | at most 35% | top 5.0%, parser 9.6%, lane 6.9% | top-route-4 (SLVT check) |
| Partition insertion delay | 250 ps | parser 226.2 ps, lane 234.1 ps at SS | parser-route-2, lane-route-5 |
| Top insertion to each partition clock pin | 300 ps | 269.8 to 296.7 ps at SS | top-route-4 A0 (flat timing) |
| Clock skew | 100 ps | parser 22.9 ps, lane 37.6 ps (each alone); flat 84.7 ps at SS, 68.8 ps at FF | parser-route-2, lane-route-5, top-route-4 A0 (flat timing) |
| Flat core_clk insertion delay | 595 ps | 550.5 ps at SS | top-route-4 A0 (flat timing) |
| Setup and hold after routing, SS and FF, both modes | 0 ps | parser +176.8 / +7.9 ps; lane +105.3 / +8.8 ps; top +13.8 / +13.0 ps | parser-route-2, lane-route-5, top-route-4 A0 |
| Flat setup and hold | 0 ps | setup +13.8 ps at SS, hold +6.1 ps at FF (func); shift hold +7.9 ps at FF | top-route-4 A0 (flat timing) |
| Idle against full-load standard-cell power | at most 15% | 12.3% (3.658 of 29.671 mW; 20.0% in top-route-3) | top-route-4 A0 (idle power) |
| Whole sign-off, A0 | SIGNOFF PASS, release | parser PASS; lane PASS; top PASS (30 checks, 283.3 mW) | signoff-2 (clean checkout of 75a7c22) |
| Whole sign-off, B0 | SIGNOFF PASS, release | parser PASS; lane PASS; top PASS (31 checks, 289.8 mW) | signoff-2 (clean checkout of 75a7c22) |
| Timing ECO to 1.0 GHz, partitions | setup and hold met | lane +63.6 / +8.8 ps, parser +142.7 / +7.9 ps with no change | signoff-1, signoff-2 |
| Timing ECO to 1.0 GHz, top | setup and hold met, at most 4% of instances changed | round 2: setup +3.1 ps, hold +8.6 ps, slew met; 19 changed cells, 0.07% (round 1 missed by -40.5 ps) | eco1-top, eco-rounds |
| Coverage, lines and branches | 90% | top 99.56% lines | sign-off coverage check |
| Mutants caught (own bench at a release) | 26 of 30, 14 of 20 in control | top 28 and 18 after 4c5257d (27 and 18 before) | sign-off mutants check (signoff-2) |

## Status

Both databases are signed off, and release 1.0 is commit 75a7c22. One `make signoff` run
from a clean checkout of 75a7c22 (run signoff-2) rebuilt every level of A0 (0.96 GHz) and
B0 (1.0 GHz) and gave SIGNOFF PASS in release runs for gtpu_parser, gtpu_lane and gtpu_top
on both databases, the lock check included. The own checks passed on both databases, and
the hand-off views were built. 75a7c22 has the design and flow of 7a1b88c, which signoff-1
signed off in parts (the top's B0 after a fix to its configuration); the commits between
them add the bench's idle case (4c5257d) and documents. Commits after 75a7c22 add records
and the picture target (`make LEVEL-VARIANT-picture`), and move the final report's
picture into a procedure that both share (its pictures are byte-identical); they leave
the design, the build stages and the bench as they were.

Closed: the specification and interface (doc/), the review table (rows R1 to R15, S1 to
S6, T1 to T4 and U1 to U6), the Murphi models of the lane (`make -C model`, outside CI),
the RTL of every unit at full size, the reference model and the top testbench (twelve
runs, passing at every level, with coverage and mutants over their bars), the lane
testbench, the merge unit testbench, and every level routed to GDS. On the routed A0
hierarchy the own checks pass: flat timing in both modes at SS and FF, flat skew 84.7 ps
at SS and 68.8 ps at FF, flat insertion 550.5 ps, partition clock pins 269.8 to 296.7 ps,
the twelve scan chains, idle power 12.3% of full load, gating, SLVT, utilization and
channels, and the four-state check (signoff-1, signoff-2). signoff/pending held no row
at release 1.0; it now holds one, the capture-mode hold miss that release 1.1's capture
configuration of the flat timing check found on A0 and B0 (below).

The ECO to 1.0 GHz: the partitions meet 1.0 GHz without a change, and the top's second
round meets setup (+3.1 ps), hold (+8.6 ps) and slew with 19 changed cells against A0
(0.07%). runs/eco-rounds.rst gives one line per round and level.

## Release 1.1 (open)

Release 1.1 takes IPv4 headers with options off the fast path (reason `IP_OPTIONS`, 12)
and adds spare cells to every level, by ECO on B0; its database is B1. Of B1 only the
lane is signed off, and release 1.1 is not declared.

Landed: the specification and interface change, the RTL and bench patches in `eco/b1/`
(`make b1-src` applies them to a copy, and `rtl/`, `tb/` and every A0 and B0 script stay as
75a7c22 left them, which `make ci-release-sources` checks), the bench's options cases
(function checks pass at every level on the copy, with release 1.0's coverage and mutant
figures), B1's sign-off configurations, the capture configuration of the flat timing
check, and B1's steps: the parser patch, the spares (about 1% of each level, with their
list in `build/gtpu_LEVEL/reports/asap7/gtpu_LEVEL/b1/spares.txt`), and routing with
every other wire held (runs b1-attempt-1 to b1-attempt-3, review rows V1 to V9).

Open (run b1-attempt-3):
- The lane's B1 (29 nets routed, 7 held neighbours released, 242 cells added, no B0 cell
  resized or moved) gives SIGNOFF PASS in a release run at 1.0 GHz: setup +63.4 ps at SS,
  hold +8.8 ps at FF, 69.05 mW. That layout came from the routing steps of a061153. The
  steps as committed now keep the clean nets of a round with violations, and route the
  lane differently (8 held neighbours released by its third round), so the lane must be
  built and signed off again. Its routing released held neighbours, where B1 is meant to
  change no wire but its own.
- The top's B1 is routed: 22 tie nets and one released neighbour in three rounds, 242
  cells added, none removed, resized or moved. It was built with the parser's base
  abstract, and its GDS, timing report and sign-off with the parser's B1 views have not
  run.
- The parser's patch is now 151 cells, 47 rewired inputs of B0 gates and 127 swept gates
  (review row V9). Its routing was stopped in its fifth round, with 10 nets left to
  route and 48 held neighbours released. The router does
  not check the kit's corner spacing against held special wires, so the steps check it
  themselves and route again with keep-outs (167 after its second round).
- Not run on B1: the sign-off of the parser and the top, the own checks, `make signoff`
  and `make handoff`.
- The capture mode misses hold on A0 and B0 by 34.3 ps at SS (scan_en to 27 register-file
  flops on reg_clk and reg_rst_n to its synchronizer), and B1 makes no timing repair at
  the top (signoff/pending).

## RTL freeze

The RTL was frozen at commit 2d4a16d, on which every level was first taken to GDS
(parser-route-2, lane-route-3, top-route-1). One change has been made since: commit
1546480 registers each long link of the top (the gate controls' wake and force_open, the
FIFOs' head kinds and `not_empty` terms, the east strip's reset), for the setup misses of
top-route-1 and top-route-2, with review rows U1 to U6 in doc/design_review.rst. It moves
`hdr_tready` one cycle and the AXI4-Lite readies two cycles later after a core reset. The
partitions' RTL is unchanged. A later change to `rtl/` needs a reason from a report, a
review row or a failing test, named in its commit message, and the levels it touches are
routed and signed off again.

## Repository

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog RTL: `gtpu_pkg.sv`, `common/` wrappers, `parser/`, `lane/`, `top/` |
| tb/ | Reference model, top testbench, lane testbench (`tb/lane/`), memory models |
| model/ | Murphi models of the lane's sequence rules and pipeline |
| constraints/ | SDC by level and mode |
| flow/ | ORFS settings and hooks by level, the floorplan check and the CI targets |
| checks/ | Own checks for targets that the sign-off command does not measure |
| eco/ | Timing ECO to 1.0 GHz: constraints by level and mode, round scripts, make fragment; `eco/b1/` release 1.1 (patches, patch, spares and routing steps) |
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
bases and the top's closure round at 0.96 GHz (A0), and the ECO rounds at 1.0 GHz (B0). It
runs the sign-off command on each level and database (a release run where runs/signoff.csv
holds that configuration's figures, else a recording run followed by a release run), the
own checks on each database (`make checks`, `make checks-eco`) and the hand-off (`make
handoff`, every level's views for A0 and B0 under build/handoff). Independent steps run
side by side; flow/common/signoff_all.sh gives the order, and build/signoff-all/steps.txt
each step's result. Each level
runs at a fixed thread count (lane 6, parser 4, top 12, set in its `flow/LEVEL/*.mk`), so
that a rebuild repeats the recorded run.
