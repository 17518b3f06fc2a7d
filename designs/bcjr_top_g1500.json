{
  "top": "bcjr_top",
  "files": [
    "build/g1500/source/rtl/common/bcjr_clock_gate.sv",
    "build/g1500/source/rtl/common/bcjr_sync2.sv",
    "build/g1500/source/rtl/tile/bcjr_acs.sv",
    "build/g1500/source/rtl/tile/bcjr_alpha_buffer.sv",
    "build/g1500/source/rtl/tile/bcjr_branch_metric.sv",
    "build/g1500/source/rtl/tile/bcjr_llr_buffer.sv",
    "build/g1500/source/rtl/tile/bcjr_llr_unit.sv",
    "build/g1500/source/rtl/tile/bcjr_recursion.sv",
    "build/g1500/source/rtl/tile/bcjr_sample_buffer.sv",
    "build/g1500/source/rtl/tile/bcjr_tile.sv",
    "build/g1500/source/rtl/tile/bcjr_tile_control.sv",
    "build/g1500/source/rtl/tile/bcjr_tile_input.sv",
    "build/g1500/source/rtl/top/bcjr_apb_regs.sv",
    "build/g1500/source/rtl/top/bcjr_collector.sv",
    "build/g1500/source/rtl/top/bcjr_commit_cdc.sv",
    "build/g1500/source/rtl/top/bcjr_core_reset_tree.sv",
    "build/g1500/source/rtl/top/bcjr_distributor.sv",
    "build/g1500/source/rtl/top/bcjr_input_stage.sv",
    "build/g1500/source/rtl/top/bcjr_snapshot_cdc.sv",
    "build/g1500/source/rtl/top/bcjr_status_counters.sv",
    "build/g1500/source/rtl/top/bcjr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bcjr_tb",
    "files": [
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
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bcjr_model.py",
  "macros": [
    "bcjr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bcjr_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
