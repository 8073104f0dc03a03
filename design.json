{
  "top": "evp_chip",
  "files": [
    "rtl/evp_adc_rx.sv",
    "rtl/evp_baseline.sv",
    "rtl/evp_charge_out.sv",
    "rtl/evp_chip.sv",
    "rtl/evp_clock_gate.sv",
    "rtl/evp_clock_mux.sv",
    "rtl/evp_clocks.sv",
    "rtl/evp_core.sv",
    "rtl/evp_counter.sv",
    "rtl/evp_delay_line.sv",
    "rtl/evp_drop_queue.sv",
    "rtl/evp_event_out.sv",
    "rtl/evp_front.sv",
    "rtl/evp_gate.sv",
    "rtl/evp_mac_lane.sv",
    "rtl/evp_pad_in.sv",
    "rtl/evp_pad_iovdd.sv",
    "rtl/evp_pad_iovss.sv",
    "rtl/evp_pad_out.sv",
    "rtl/evp_pad_vdd.sv",
    "rtl/evp_pad_vss.sv",
    "rtl/evp_pulse_lane.sv",
    "rtl/evp_reset_sync.sv",
    "rtl/evp_resets.sv",
    "rtl/evp_scan_mux.sv",
    "rtl/evp_sort.sv",
    "rtl/evp_spi_regs.sv",
    "rtl/evp_spi_slave.sv",
    "rtl/evp_sram_sp_256x64.sv",
    "rtl/evp_sram_sp_512x64.sv",
    "rtl/evp_sram_tp_512x32.sv",
    "rtl/evp_sync2.sv",
    "rtl/evp_trigger.sv",
    "rtl/evp_unmix.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "adc_a_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "adc_b_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "evp_tb",
    "files": [
      "model/evp_model_pkg.sv",
      "tb/evp_bench_pkg.sv",
      "tb/evp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=review_sort",
      "+test=review_spi",
      "+test=resets",
      "+test=queues",
      "+test=channels",
      "+test=rearm",
      "+test=test_mode",
      "+test=trigger_writes",
      "+test=event_writes",
      "+test=short_frames"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/evp_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "FUNCTIONAL"
  ]
}
