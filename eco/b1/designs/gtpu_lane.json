{
  "top": "gtpu_lane",
  "files": [
    "build/b1/src/rtl/gtpu_pkg.sv",
    "build/b1/src/rtl/common/gtpu_sram_256x64.sv",
    "build/b1/src/rtl/common/gtpu_regfile_128x64.sv",
    "build/b1/src/rtl/lane/*.sv"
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
      "build/b1/src/rtl/common/gtpu_clock_gate.sv",
      "build/b1/src/rtl/common/gtpu_sync.sv",
      "build/b1/src/rtl/common/gtpu_reset_sync.sv",
      "build/b1/src/rtl/parser/*.sv",
      "build/b1/src/rtl/top/*.sv",
      "build/b1/src/tb/gtpu_stimulus.sv",
      "build/b1/src/tb/gtpu_model.sv",
      "build/b1/src/tb/gtpu_bench.sv",
      "build/b1/src/tb/gtpu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=catchup",
      "+test=reorder",
      "+test=aging",
      "+test=exceptions",
      "+test=maintenance",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=idle",
      "+test=miss_deadlock",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/b1/src/tb/gtpu_model.sv",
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
