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

![top level routed](runs/img/top-route-1.png)

*The top level routed (run top-route-1): the parser on the west edge, the four lanes in a
2 x 2 array, the top's own cells in the channels and the east strip.*

| Level | Instances | Cells, synthesis | Macros |
|---|---|---|---|
| gtpu_parser | u_parser | 17,939 (parser-place-1) | none |
| gtpu_lane | u_lane0 to u_lane3 | 18,683 each (lane-place-1) | 2 fakeram_256x64 and 12 fakeregfile_128x64 each, 56 in all |
| gtpu_top | top | 12,165 of its own (top-place-4) | the five partitions |

## Targets and results

Figures come from the runs named beside them (records in runs/) or from the sign-off
command's function checks on commit 2d4a16d, which added the registered four-lane merge
(`signoff run ... --only lock,design,bench,coverage,mutants`). SRAM timing rests on
typical-only views and is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput into the block | 2 cycles per packet | 2.000 | bench `+test=workload` |
| Lane catch-up | 1 cycle per descriptor | 1.000 | bench `+test=catchup` |
| Lane input to release, full burst | 10 cycles | 8 (forward record 7) | lane bench `+test=latency` |
| Egress merge share | round robin over four lanes | equal shares in every mix of backlogged lanes | merge unit testbench |
| Setup WNS at SS after placement, lane | no worse than -52 ps | +183.5 ps | lane-place-1 |
| Setup WNS at SS after placement, parser | no worse than -52 ps | +255.7 ps | parser-place-1 |
| Setup WNS at SS after placement, top | no worse than -52 ps | -30.9 ps | top-place-4 |
| Utilization, lane | 54% | 53.66% | lane-place-1 |
| Utilization, parser | 52% | 51.92% | parser-place-1 |
| Top outline | 2:1, channels of at most 12 um | 447.12 x 223.56 um, channels 11.88 to 11.96 um | top-place-1, top-place-4 |
| Mid channel (finding R7) | no overflow | 0 overflow; 112 and 208 nets across its halves | top-place-4 |
| Flops behind clock gates | at least 90% | lane 98.8%, parser 99.7%, top 97.8% | lane-place-1, parser-place-1, top-place-4 |
| SLVT share | at most 35% | lane 4.4%, parser 11.1%, top 6.8% | lane-place-1, parser-place-1, top-place-4 |
| Partition insertion delay | 250 ps | parser 226.2 ps, lane 229.4 ps at SS | parser-route-2, lane-route-3 |
| Top insertion to each partition clock pin | 300 ps | 270.5 to 281.2 ps at SS | top-route-1 (flat timing) |
| Clock skew | 100 ps | parser 22.9 ps, lane 90.8 ps (each partition alone); flat 124.9 ps at SS, 99.1 ps at FF (missed) | parser-route-2, lane-route-3, top-route-1 (flat timing) |
| Flat core_clk insertion delay | 595 ps | 547.3 ps at SS | top-route-1 (flat timing) |
| Setup and hold after routing, SS and FF, both modes | 0 ps | parser +176.8 / +7.9 ps; lane +97.1 / +9.5 ps; top -99.1 / +0.3 ps (missed) | parser-route-2, lane-route-3, top-route-1 |
| Flat setup and hold | 0 ps | setup -99.4 ps at SS, hold -49.9 ps at FF in shift (missed) | top-route-1 (flat timing) |
| Idle against full-load standard-cell power | at most 15% | 11.3% (2.956 of 26.084 mW) | top-route-1 (idle power) |
| Whole sign-off | SIGNOFF PASS | parser PASS; lane PASS; top FAIL (setup, slew, clock slew) | parser-route-2, lane-route-3, top-route-1 |
| Coverage, lines and branches | 90% | lane 100/99.5%, parser 100/100%, top 99.5/99.0% | sign-off coverage check |
| Mutants caught (own bench at a release) | 26 of 30, 14 of 20 in control | top 27 and 19, lane 27 and 19 (top bench alone), parser 30 and 17 | sign-off mutants check |

## Status

Closed: the specification and interface (doc/), the review table (rows R1 to R15, S1 to
S6 and T1 to T4), the Murphi models of the lane (`make -C model`, outside CI), the RTL of
every unit at full size, the reference model and the top testbench (twelve runs, all
passing at every level, with coverage and mutants over their bars, the lane's by the top
bench alone), the lane testbench, the merge unit testbench, placement of every level
within 5% of the period at SS, and every level routed to GDS. Both partitions pass the
whole sign-off in both modes (SIGNOFF PASS: parser-route-2, lane-route-3, and again on
their rebuild for top-route-1). The own checks run on the routed hierarchy (top-route-1):
xprop, utilization, gating, SLVT, the twelve-chain scan shift and idle power pass.

Open: the top's whole sign-off fails (top-route-1) on setup at SS (-99.1 ps), signal slew
(236 pins over 320 ps at SS), one pin's capacitance, clock slew at TT (159.1 ps, 64 pins)
and the width of its M7 supply straps (drc M7.W.2); flat timing fails on setup, on hold
across the lane-to-merge edge and on skew at SS (124.9 ps), which the top's slow own tree
sets. Each is listed in signoff/pending. The straps are now drawn within the rule, so the
top runs again from its floorplan. A timing ECO of the routed top (`make top-eco`,
top-eco-1) made every figure worse (setup -204.7 ps, 321 slew pins), since the nets it
routed again came out longer than before; the long nets have to be mended before
routing, where global route's estimate of them has to match their extraction.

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
| signoff/ | Sign-off configuration, locked limits and the pending list |
| designs/ | Design description of each level for the sign-off command |
| doc/ | Plan (the specification), interface, design review, models, integration notes |
| runs/ | Run table, records and pictures |

## Tools

The project needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, Yosys with read_slang, Verilator 5, Icarus Verilog, OpenSTA, KLayout, rumur
(Debian package, for `make -C model` only) and the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

## Tests

The test command is `make -j 6 ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks at every level, the lane's
flow through placement with its constraint gate and floorplan check, early sign-off of
the lane (placed), the parser (synthesized) and the top (synthesized with the partitions
as black boxes from their RTL, so that paths through them are not judged there), the
merge unit testbench and the four-state reset check.
