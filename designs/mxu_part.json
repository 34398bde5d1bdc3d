{
  "top": "mxu_part",
  "files": [
    "rtl/mxu_pkg.sv",
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_sram_128x64.sv",
    "rtl/mxu_sram_64x256.sv",
    "rtl/part_*.sv",
    "rtl/mxu_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "rtl/mxu_sync.sv",
      "rtl/mxu_reset_sync.sv",
      "rtl/top_*.sv",
      "rtl/mxu_top.sv",
      "tb/mxu_tb.sv"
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
  "model": "model/mxu.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mxu_part.sdc"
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
