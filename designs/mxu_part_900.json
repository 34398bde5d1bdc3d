{
  "top": "mxu_part",
  "files": [
    "build/g900/eco/sources/rtl/mxu_pkg.sv",
    "build/g900/eco/sources/rtl/mxu_clock_gate.sv",
    "build/g900/eco/sources/rtl/mxu_sram_128x64.sv",
    "build/g900/eco/sources/rtl/mxu_sram_64x256.sv",
    "build/g900/eco/sources/rtl/part_*.sv",
    "build/g900/eco/sources/rtl/mxu_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mxu_tb",
    "files": [
      "build/g900/eco/sources/rtl/mxu_sync.sv",
      "build/g900/eco/sources/rtl/mxu_reset_sync.sv",
      "build/g900/eco/sources/rtl/top_*.sv",
      "build/g900/eco/sources/rtl/mxu_top.sv",
      "build/g900/eco/sources/tb/mxu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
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
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mxu_part_900.sdc"
    ]
  },
  "goal": {
    "figure": "macro_area_um2",
    "claimed": 4445.3
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "LUT Tensor Core: Lookup Table Enables Efficient Low-Bit LLM Inference Acceleration"
    ]
  }
}
