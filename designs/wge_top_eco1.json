{
  "top": "wge_top",
  "files": [
    "build/wge_top_eco1/src/rtl/wge_pkg.sv",
    "build/wge_top_eco1/src/rtl/wge_act_bank.sv",
    "build/wge_top_eco1/src/rtl/wge_act_ingress.sv",
    "build/wge_top_eco1/src/rtl/wge_add.sv",
    "build/wge_top_eco1/src/rtl/wge_axil.sv",
    "build/wge_top_eco1/src/rtl/wge_col.sv",
    "build/wge_top_eco1/src/rtl/wge_csa.sv",
    "build/wge_top_eco1/src/rtl/wge_egress.sv",
    "build/wge_top_eco1/src/rtl/wge_fp32_add.sv",
    "build/wge_top_eco1/src/rtl/wge_fp8_mul.sv",
    "build/wge_top_eco1/src/rtl/wge_grad_bank.sv",
    "build/wge_top_eco1/src/rtl/wge_grad_ingress.sv",
    "build/wge_top_eco1/src/rtl/wge_icg.sv",
    "build/wge_top_eco1/src/rtl/wge_lzc.sv",
    "build/wge_top_eco1/src/rtl/wge_pair_ctl.sv",
    "build/wge_top_eco1/src/rtl/wge_psum_bank.sv",
    "build/wge_top_eco1/src/rtl/wge_regs.sv",
    "build/wge_top_eco1/src/rtl/wge_rmw.sv",
    "build/wge_top_eco1/src/rtl/wge_seq.sv",
    "build/wge_top_eco1/src/rtl/wge_tile.sv",
    "build/wge_top_eco1/src/rtl/wge_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "wge_tb",
    "files": [
      "build/wge_top_eco1/src/tb/wge_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_block",
      "+test=backpressure",
      "+test=bursty",
      "+test=slow_gradient",
      "+test=specials",
      "+test=core_reset",
      "+test=reset_stall",
      "+test=axi_reset",
      "+test=registers",
      "+test=nonfinite",
      "+test=nonfinite_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wge_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "wge_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eco1.mk",
    "sdc": [
      "constraints/wge_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_column_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
