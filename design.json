{
  "top": "otdoa_rx",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/domain_link.sv",
    "rtl/toggle_sender.sv",
    "rtl/toggle_receiver.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x32.sv",
    "rtl/dm_fifo.sv",
    "rtl/capture_writer.sv",
    "rtl/capture_bank.sv",
    "rtl/bank_mux.sv",
    "rtl/descrambler.sv",
    "rtl/cordic_rotate.sv",
    "rtl/cordic_vector.sv",
    "rtl/stitch_predictor.sv", "rtl/hop_equalizer.sv",
    "rtl/occasion_combiner.sv",
    "rtl/twiddle_gen.sv",
    "rtl/delay_lane.sv",
    "rtl/delay_sweep.sv",
    "rtl/profile_bank.sv",
    "rtl/detector.sv",
    "rtl/measurement_control.sv",
    "rtl/ahb_regfile.sv",
    "rtl/otdoa_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "hclk",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "clk_dm",
      "period_ns": 32.552,
      "target_ns": 32.552
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dm_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "otdoa_rx_tb",
    "files": [
      "build/bench/tb/otdoa_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "eco/m1_cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=crs",
      "+test=full_scale",
      "+test=stalls +seed=2",
      "+test=occasion_flip",
      "+test=cell_change",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_dm",
      "+test=busy +sequence=start_clear",
      "+test=weak",
      "+test=abort_window"
    ]
  },
  "spec": "doc/otdoa_rx.rst",
  "model": "model/otdoa_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "profile_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
