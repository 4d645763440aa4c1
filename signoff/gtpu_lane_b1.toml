include = "signoff/gtpu_lane.limits.toml"
design = "eco/b1/designs/gtpu_lane.json"
patience = 3

# release 1.1 (make lane-b1), on the B0 database
[vars]
variant = "b1"

[files]
synth = "build/gtpu_lane/results/asap7/gtpu_lane/base/1_2_yosys.v"
odb = "build/gtpu_lane/results/asap7/gtpu_lane/$variant/6_final.odb"
gds = "build/gtpu_lane/results/asap7/gtpu_lane/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/constraints/gtpu_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/gtpu_lane_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/b1/src/tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/b1/src/tb/models/fakeregfile_128x64.v"]

# scan lockup latches where a chain crosses to another clock branch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that the scan stitching puts where a chain moves to another gated clock branch"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

[[extra_bench]]
top = "gtpu_lane_tb"
files = ["tb/lane/gtpu_lane_tb.sv"]
plusargs = ["+test=latency", "+test=spacing1", "+test=spacing2", "+test=spacing3", "+test=spacing4",
            "+test=backpressure", "+test=remove", "+test=aging"]

# Partition budgets as in the base: a top register and up to about 450 um of buffered top
# wiring on each side of the partition's ports, none of which scales with the period
[[timing.port]]
name = ["*"]
input_ns = [0.02, 0.4]
output_ns = [-0.003, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# B1 differs from B0 by the spare cells alone.
[frozen]
start = "build/gtpu_lane/results/asap7/gtpu_lane/eco1/6_final.odb"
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
