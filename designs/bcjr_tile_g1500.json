{
  "top": "bcjr_tile",
  "files": [
    "rtl/common/bcjr_clock_gate.sv",
    "rtl/tile/bcjr_acs.sv",
    "rtl/tile/bcjr_alpha_buffer.sv",
    "rtl/tile/bcjr_branch_metric.sv",
    "rtl/tile/bcjr_llr_buffer.sv",
    "rtl/tile/bcjr_llr_unit.sv",
    "rtl/tile/bcjr_recursion.sv",
    "rtl/tile/bcjr_sample_buffer.sv",
    "rtl/tile/bcjr_tile.sv",
    "rtl/tile/bcjr_tile_control.sv",
    "rtl/tile/bcjr_tile_input.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bcjr_tb",
    "files": [
      "rtl/common/bcjr_sync2.sv",
      "rtl/top/bcjr_apb_regs.sv",
      "rtl/top/bcjr_collector.sv",
      "rtl/top/bcjr_commit_cdc.sv",
      "rtl/top/bcjr_core_reset_tree.sv",
      "rtl/top/bcjr_distributor.sv",
      "rtl/top/bcjr_input_stage.sv",
      "rtl/top/bcjr_snapshot_cdc.sv",
      "rtl/top/bcjr_status_counters.sv",
      "rtl/top/bcjr_top.sv",
      "tb/bcjr_tb_pkg.sv",
      "tb/bcjr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/golden_segments.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=golden",
      "+test=broken",
      "+test=engines",
      "+test=commit",
      "+test=apb",
      "+test=reset_alone",
      "+test=reset_phase",
      "+test=reset_read",
      "+test=reset_commit"
    ],
    "instance": "dut.u_tile[0]"
  },
  "spec": "doc/plan.rst",
  "model": "model/bcjr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bcjr_tile.sdc"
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
