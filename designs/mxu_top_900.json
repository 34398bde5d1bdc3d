{
  "top": "mxu_top",
  "files": [
    "build/g900/eco/sources/rtl/mxu_pkg.sv",
    "build/g900/eco/sources/rtl/mxu_clock_gate.sv",
    "build/g900/eco/sources/rtl/mxu_sync.sv",
    "build/g900/eco/sources/rtl/mxu_reset_sync.sv",
    "build/g900/eco/sources/rtl/mxu_sram_128x64.sv",
    "build/g900/eco/sources/rtl/mxu_sram_64x256.sv",
    "build/g900/eco/sources/rtl/part_*.sv",
    "build/g900/eco/sources/rtl/mxu_part.sv",
    "build/g900/eco/sources/rtl/top_*.sv",
    "build/g900/eco/sources/rtl/mxu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mxu_tb",
    "files": [
      "build/g900/eco/sources/tb/mxu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=specials",
      "+test=backpressure +seed=3",
      "+test=gaps +seed=5",
      "+test=scaleload",
      "+test=fiverow",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=malformed",
      "+test=ring",
      "+test=groupswitch",
      "+test=scan_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/g900/eco/sources/model/mxu.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "mxu_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mxu_top_900.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "LUT Tensor Core: Lookup Table Enables Efficient Low-Bit LLM Inference Acceleration"
    ]
  }
}
