{
  "top": "mcr_top",
  "files": [
    "rtl/mcr_clock_gate.sv",
    "rtl/mcr_sram_128x64.sv",
    "rtl/mcr_sync.sv",
    "rtl/mcr_part_arbiter.sv",
    "rtl/mcr_part_bank.sv",
    "rtl/mcr_part_intake.sv",
    "rtl/mcr_part_lookup.sv",
    "rtl/mcr_part_prog.sv",
    "rtl/mcr_part_ring.sv",
    "rtl/mcr_part_walk.sv",
    "rtl/mcr_part.sv",
    "rtl/mcr_top_ahb.sv",
    "rtl/mcr_top_arbiter.sv",
    "rtl/mcr_top_column.sv",
    "rtl/mcr_top_control.sv",
    "rtl/mcr_top_credit_return.sv",
    "rtl/mcr_top_dispatch.sv",
    "rtl/mcr_top_egress.sv",
    "rtl/mcr_top_intake.sv",
    "rtl/mcr_top_queue.sv",
    "rtl/mcr_top_reset.sv",
    "rtl/mcr_top_unicast.sv",
    "rtl/mcr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mcr_tb",
    "files": [
      "tb/fakeram7_128x64.sv",
      "tb/mcr_model_pkg.sv",
      "tb/mcr_bench_pkg.sv",
      "tb/mcr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mix",
      "+test=hop",
      "+test=banks",
      "+test=long",
      "+test=arbiter",
      "+test=parity",
      "+test=fence",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=registers",
      "+test=reset_skew"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mcr_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "mcr_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mcr_top/config.mk",
    "sdc": [
      "constraints/mcr_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_copy_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
