{
  "top": "gtpu_top",
  "files": ["rtl/gtpu_pkg.sv", "rtl/common/*.sv", "rtl/parser/*.sv", "rtl/lane/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0417, "target_ns": 1.0417}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "gtpu_tb",
    "files": ["tb/gtpu_stimulus.sv", "tb/gtpu_model.sv", "tb/gtpu_bench.sv", "tb/gtpu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=catchup,catchup_held", "+test=reorder", "+test=aging,aging_backpressure,aging_overdue",
                 "+test=exceptions", "+test=maintenance,reject", "+test=core_reset", "+test=reg_reset", "+test=idle",
                 "+test=miss_deadlock", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/gtpu_model.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64", "gtpu_parser", "gtpu_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/gtpu_top_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_packet", "claimed": 2.0},
  "lineage": {"kind": "own", "documents": []}
}
