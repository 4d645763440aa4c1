include = "signoff/gtpu_top.limits.toml"
design = "designs/gtpu_top.json"
patience = 4

[files]
synth = "build/gtpu_top/results/asap7/gtpu_top/base/1_2_yosys.v"
odb = "build/gtpu_top/results/asap7/gtpu_top/base/6_final.odb"
gds = "build/gtpu_top/results/asap7/gtpu_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gtpu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gtpu_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "gtpu_parser"
lef = "build/gtpu_parser/views/gtpu_parser.lef"
gds = "build/gtpu_parser/views/gtpu_parser.gds"
lib = { slow = "build/gtpu_parser/views/gtpu_parser_slow.lib", typical = "build/gtpu_parser/views/gtpu_parser_typ.lib", fast = "build/gtpu_parser/views/gtpu_parser_fast.lib" }

[[macro]]
name = "gtpu_lane"
lef = "build/gtpu_lane/views/gtpu_lane.lef"
gds = "build/gtpu_lane/views/gtpu_lane.gds"
lib = { slow = "build/gtpu_lane/views/gtpu_lane_slow.lib", typical = "build/gtpu_lane/views/gtpu_lane_typ.lib", fast = "build/gtpu_lane/views/gtpu_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
