{
  "top": "srx_chip",
  "files": [
    "rtl/icg.sv",
    "rtl/clk_mux.sv",
    "rtl/sync2.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_acc.sv",
    "rtl/sram_noise.sv",
    "rtl/sram_profile.sv",
    "rtl/clk_rst.sv",
    "rtl/afe_rx.sv",
    "rtl/sample_bcast.sv",
    "rtl/slot_loop.sv",
    "rtl/nco.sv",
    "rtl/corr_lane.sv",
    "rtl/det_slice.sv",
    "rtl/divider.sv",
    "rtl/peak_tracker.sv",
    "rtl/detector.sv",
    "rtl/spi_target.sv",
    "rtl/regfile.sv",
    "rtl/report_fifo.sv",
    "rtl/mbist.sv",
    "rtl/srx_core.sv",
    "rtl/srx_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "osc_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "afe_clk",
      "period_ns": 17.36,
      "target_ns": 17.36
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "srx_tb",
    "files": [
      "tb/srx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=locked",
      "+test=idle",
      "+test=resets",
      "+test=host",
      "+test=frame_errors",
      "+test=modes",
      "+test=profile",
      "+test=bist",
      "+test=acquire",
      "+test=windows",
      "+test=afe_stopped"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/srx_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/srx_chip.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_report_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
