{
  "top": "ifu",
  "files": [
    "build/csr_eco/src/rtl/ifu_pkg.sv",
    "build/csr_eco/src/rtl/ifu_clock_gate.sv",
    "build/csr_eco/src/rtl/ifu_reset_sync.sv",
    "build/csr_eco/src/rtl/ifu_data_ram.sv",
    "build/csr_eco/src/rtl/ifu_tag_ram.sv",
    "build/csr_eco/src/rtl/ifu_ftq.sv",
    "build/csr_eco/src/rtl/ifu_line_gen.sv",
    "build/csr_eco/src/rtl/ifu_prefetch.sv",
    "build/csr_eco/src/rtl/ifu_way_pred.sv",
    "build/csr_eco/src/rtl/ifu_bank.sv",
    "build/csr_eco/src/rtl/ifu_line_out.sv",
    "build/csr_eco/src/rtl/ifu_miss.sv",
    "build/csr_eco/src/rtl/ifu_csr.sv",
    "build/csr_eco/src/rtl/ifu_fill_pipe.sv",
    "build/csr_eco/src/rtl/ifu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axi_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ifu_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_64x256.sv",
      "build/csr_eco/src/tb/ifu_ref_model.sv",
      "build/csr_eco/src/tb/ifu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=collide",
      "+test=resets",
      "+test=axi",
      "+test=review",
      "+test=models",
      "+test=refusals"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/csr_eco/src/tb/ifu_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/ifu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Skia: Exposing Shadow Branches",
      "RDIP: Return-address-stack Directed Instruction Prefetching"
    ]
  }
}
