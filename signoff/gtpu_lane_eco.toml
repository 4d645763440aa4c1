include = "signoff/gtpu_lane.limits.toml"
design = "eco/designs/gtpu_lane.json"
patience = 3

# the ECO round to judge (make lane-eco1, ...)
[vars]
variant = "eco1"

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
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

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

# The ECO starts from the routed base and may only size, buffer and swap.
[frozen]
start = "build/gtpu_lane/results/asap7/gtpu_lane/base/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline", "clock_tree"]
reason = "timing ECO of the routed base: RTL, floorplan, pins, macros, clock tree and power grid stay"

# 1.0 GHz
[[goal]]
figure = "period_ns"
max = 1.0

# at most 4% of the base's 24,525 instances added, resized or moved over all rounds
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_resized + cells_moved"
max = 981
