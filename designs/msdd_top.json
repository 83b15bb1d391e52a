{
  "top": "msdd_top",
  "files": [
    "rtl/msdd_pkg.sv",
    "rtl/msdd_sine_pkg.sv",
    "rtl/msdd_clock_gate.sv",
    "rtl/msdd_lane.sv",
    "rtl/msdd_tile.sv",
    "rtl/msdd_sync.sv",
    "rtl/msdd_reset_sync.sv",
    "rtl/msdd_sram.sv",
    "rtl/msdd_bank.sv",
    "rtl/msdd_fill.sv",
    "rtl/msdd_feeder.sv",
    "rtl/msdd_selector.sv",
    "rtl/msdd_out_fifo.sv",
    "rtl/msdd_reproc.sv",
    "rtl/msdd_ahb_regs.sv",
    "rtl/msdd_cfg_seq.sv",
    "rtl/msdd_counters.sv",
    "rtl/msdd_control.sv",
    "rtl/msdd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "fab_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "msdd_tb",
    "files": [
      "tb/msdd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=protocol",
      "+test=backpressure",
      "+test=ties",
      "+test=fullscale",
      "+test=commit",
      "+test=no_winner",
      "+test=short_bursts",
      "+test=counter_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/msdd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "msdd_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/msdd_top/config.mk",
    "sdc": [
      "constraints/msdd_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_burst",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
