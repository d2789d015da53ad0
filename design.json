{
  "top": "vtx",
  "files": [
    "rtl/vtx_pkg.sv",
    "rtl/vtx_sync.sv",
    "rtl/vtx_reset_sync.sv",
    "rtl/vtx_sram_256x64.sv",
    "rtl/vtx_sram_256x128.sv",
    "rtl/vtx_sram_128x64.sv",
    "rtl/vtx_sram_rf_128x64.sv",
    "rtl/vtx_regs.sv",
    "rtl/vtx_qctx.sv",
    "rtl/vtx_avail.sv",
    "rtl/vtx_walk.sv",
    "rtl/vtx_rdpath.sv",
    "rtl/vtx_lane.sv",
    "rtl/vtx_merge_gearbox.sv",
    "rtl/vtx_merge.sv",
    "rtl/vtx_commit_batch.sv",
    "rtl/vtx_commit_retire.sv",
    "rtl/vtx_commit.sv",
    "rtl/vtx_dirty.sv",
    "rtl/vtx_wrpath.sv",
    "rtl/vtx.sv"
  ],
  "inc": [
    "config/vtx"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vtx_tb",
    "files": [
      "tb/vtx_tb_pkg.sv",
      "tb/vtx_model.sv",
      "tb/vtx_tb_guest.sv",
      "tb/vtx_tb_host.sv",
      "tb/vtx_tb_stream.sv",
      "tb/vtx_tb_checks.sv",
      "tb/vtx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=merge",
      "+test=latency",
      "+test=chains",
      "+test=loops",
      "+test=stale",
      "+test=order",
      "+test=dirty",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_reg +seed=3",
      "+test=reset_both"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/vtx_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vtx.mk",
    "sdc": [
      "constraints/vtx_func.sdc",
      "constraints/vtx_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
