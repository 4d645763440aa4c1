{
  "top": "gtpu_lane",
  "files": ["rtl/gtpu_pkg.sv", "rtl/common/gtpu_sram_256x64.sv", "rtl/common/gtpu_regfile_128x64.sv", "rtl/lane/*.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0417, "target_ns": 1.0417}],
  "reset": {"port": "core_rst", "active": "high", "sync": true},
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "tb/gtpu_model.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/lane/config.mk", "sdc": ["constraints/gtpu_lane_func.sdc"]},
  "goal": {"figure": "bench_lane_cycles_per_descriptor", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
