{
  "top": "gtpu_parser",
  "files": [
    "rtl/gtpu_pkg.sv",
    "rtl/parser/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "gtpu_tb",
    "files": [
      "rtl/common/*.sv",
      "rtl/lane/*.sv",
      "rtl/top/*.sv",
      "tb/gtpu_stimulus.sv",
      "tb/gtpu_model.sv",
      "tb/gtpu_bench.sv",
      "tb/gtpu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_parser",
    "plusargs": [
      "+test=workload",
      "+test=catchup,catchup_held",
      "+test=reorder",
      "+test=aging,aging_backpressure,aging_overdue",
      "+test=exceptions",
      "+test=maintenance,reject",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=idle",
      "+test=miss_deadlock",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/gtpu_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/parser/config.mk",
    "sdc": [
      "eco/constraints/gtpu_parser_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_packet",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
