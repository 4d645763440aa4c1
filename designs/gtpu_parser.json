{
  "top": "gtpu_parser",
  "files": ["rtl/gtpu_pkg.sv", "rtl/parser/*.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.0417, "target_ns": 1.0417}],
  "reset": {"port": "core_rst", "active": "high", "sync": true},
  "bench": null,
  "spec": "doc/plan.rst",
  "model": "tb/gtpu_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/parser/config.mk", "sdc": ["constraints/gtpu_parser_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_packet", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
