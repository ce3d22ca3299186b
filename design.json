{
  "top": "vdec",
  "files": [
    "rtl/vdec_sync.sv",
    "rtl/vdec_reset_sync.sv",
    "rtl/vdec_clock_gate.sv",
    "rtl/vdec_sram_feature.sv",
    "rtl/vdec_sram_index.sv",
    "rtl/vdec_sram_weight.sv",
    "rtl/vdec_ahb.sv",
    "rtl/vdec_regs.sv",
    "rtl/vdec_load.sv",
    "rtl/vdec_seq.sv",
    "rtl/vdec_gather.sv",
    "rtl/vdec_mac_column.sv",
    "rtl/vdec_requant.sv",
    "rtl/vdec_unpool.sv",
    "rtl/vdec_result.sv",
    "rtl/vdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vdec_tb",
    "files": [
      "tb/vdec_model_pkg.sv",
      "tb/vdec_sram_clock_pkg.sv",
      "tb/vdec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=tile +seed=3",
      "+test=unpool +seed=4",
      "+test=shapes +seed=5",
      "+test=chain +seed=6",
      "+test=regs +seed=7",
      "+test=errors +seed=8",
      "+test=core_reset +seed=9",
      "+test=fab_reset +seed=10",
      "+test=both_resets +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/vdec_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/vdec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vertex_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
