include = ["signoff/gtpu_parser.limits.toml", "eco/b1/gtpu_parser_b1_frozen.toml"]
design = "eco/b1/designs/gtpu_parser.json"
patience = 3

# release 1.1 (make parser-b1), on the B0 database
[vars]
variant = "b1"

[files]
synth = "build/gtpu_parser/results/asap7/gtpu_parser/b1synth/1_2_yosys.v"
odb = "build/gtpu_parser/results/asap7/gtpu_parser/$variant/6_final.odb"
gds = "build/gtpu_parser/results/asap7/gtpu_parser/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["eco/constraints/gtpu_parser_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/constraints/gtpu_parser_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# memories of the lanes, which the parser's bench simulates around it
[[macro]]
name = "fakeram_256x64"
model = ["build/b1/src/tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/b1/src/tb/models/fakeregfile_128x64.v"]

# Partition budgets as in the base: a top register and up to about 450 um of buffered top
# wiring on each side of the partition's ports, which don't scale with the period
[[timing.port]]
name = ["*"]
input_ns = [0.02, 0.4]
output_ns = [-0.003, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The header stream comes straight from the top's ports, which take 45% of the period
# outside; with the top's port buffer and wire that is 480 ps at 1.0 GHz.
[[timing.port]]
name = ["hdr_tdata*", "hdr_tuser*", "hdr_tlast", "hdr_tvalid"]
input_ns = [0.02, 0.48]

# scan lockup latches where a chain crosses to another clock branch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that the scan stitching puts where a chain moves to another gated clock branch"

# the payload offset is a multiple of four, so its two low bits are always zero
[[allow]]
what = "constant_output"
names = ["pd_data[0]", "pd_data[1]"]
reason = "pd_data[1:0] are offset[1:0]; every header length that makes up the payload offset is a multiple of four bytes"

# [frozen] is in eco/b1/gtpu_parser_b1_frozen.toml, since its exceptions follow from the patch.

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
