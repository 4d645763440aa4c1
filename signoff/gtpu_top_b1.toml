include = "signoff/gtpu_top.limits.toml"
design = "eco/b1/designs/gtpu_top.json"
patience = 4

# release 1.1 (make top-b1), on the B0 database
[vars]
variant = "b1"

[files]
synth = "build/gtpu_top/results/asap7/gtpu_top/base/1_2_yosys.v"
odb = "build/gtpu_top/results/asap7/gtpu_top/$variant/6_final.odb"
gds = "build/gtpu_top/results/asap7/gtpu_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/constraints/gtpu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/gtpu_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/b1/src/tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/b1/src/tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "gtpu_parser"
report = "build/signoff-parser-b1/report.json"
lef = "build/gtpu_parser/views-b1/gtpu_parser.lef"
gds = "build/gtpu_parser/views-b1/gtpu_parser.gds"
lib = { slow = "build/gtpu_parser/views-b1/gtpu_parser_slow.lib", typical = "build/gtpu_parser/views-b1/gtpu_parser_typ.lib", fast = "build/gtpu_parser/views-b1/gtpu_parser_fast.lib" }

[[macro]]
name = "gtpu_lane"
report = "build/signoff-lane-b1/report.json"
lef = "build/gtpu_lane/views-b1/gtpu_lane.lef"
gds = "build/gtpu_lane/views-b1/gtpu_lane.gds"
lib = { slow = "build/gtpu_lane/views-b1/gtpu_lane_slow.lib", typical = "build/gtpu_lane/views-b1/gtpu_lane_typ.lib", fast = "build/gtpu_lane/views-b1/gtpu_lane_fast.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that the scan stitching puts where a chain moves to another gated clock branch"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the register interface answers OKAY (0) or SLVERR (2) only, so the low bit of each response is always 0"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin enters a two-stage synchronizer on core_clk (gtpu_reset_sync) and reaches the logic only through its last stage"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# B1 differs from B0 by the spare cells alone.
[frozen]
start = "build/gtpu_top/results/asap7/gtpu_top/eco2/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 adds only spare cells to the routed B0 database: logic, pins, outline, clock tree and every B0 cell's place stay"
# spare flops, whose clock pins are tied
except = ["spare_*"]

# 1.0 GHz
[[goal]]
figure = "period_ns"
max = 1.0

# No B0 cell is resized or moved.
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
