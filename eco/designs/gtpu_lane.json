{
  "top": "gtpu_lane",
  "files": [
    "rtl/gtpu_pkg.sv",
    "rtl/common/gtpu_sram_256x64.sv",
    "rtl/common/gtpu_regfile_128x64.sv",
    "rtl/lane/*.sv"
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
      "rtl/common/gtpu_clock_gate.sv",
      "rtl/common/gtpu_sync.sv",
      "rtl/common/gtpu_reset_sync.sv",
      "rtl/parser/*.sv",
      "rtl/top/*.sv",
      "tb/gtpu_stimulus.sv",
      "tb/gtpu_model.sv",
      "tb/gtpu_bench.sv",
      "tb/gtpu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "eco/constraints/gtpu_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_cycles_per_descriptor",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
