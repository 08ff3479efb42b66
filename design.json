{
  "top": "srx_chip",
  "files": [
    "build/eco/src/rtl/icg.sv",
    "build/eco/src/rtl/clk_mux.sv",
    "build/eco/src/rtl/sync2.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sram_acc.sv",
    "build/eco/src/rtl/sram_noise.sv",
    "build/eco/src/rtl/sram_profile.sv",
    "build/eco/src/rtl/clk_rst.sv",
    "build/eco/src/rtl/afe_rx.sv",
    "build/eco/src/rtl/sample_bcast.sv",
    "build/eco/src/rtl/slot_loop.sv",
    "build/eco/src/rtl/nco.sv",
    "build/eco/src/rtl/corr_lane.sv",
    "build/eco/src/rtl/det_slice.sv",
    "build/eco/src/rtl/divider.sv",
    "build/eco/src/rtl/peak_tracker.sv",
    "build/eco/src/rtl/detector.sv",
    "build/eco/src/rtl/spi_target.sv",
    "build/eco/src/rtl/regfile.sv",
    "build/eco/src/rtl/report_fifo.sv",
    "build/eco/src/rtl/mbist.sv",
    "build/eco/src/rtl/srx_core.sv",
    "build/eco/src/rtl/srx_chip.sv"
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
      "build/eco/src/tb/srx_tb.sv"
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
      "build/eco/src/constraints/srx_chip.func.sdc"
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
