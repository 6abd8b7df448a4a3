{
  "top": "otdoa_rx",
  "files": [
    "build/eco/rtl/rtl/clock_gate.sv",
    "build/eco/rtl/rtl/sync_2ff.sv",
    "build/eco/rtl/rtl/reset_sync.sv",
    "build/eco/rtl/rtl/domain_link.sv",
    "build/eco/rtl/rtl/toggle_sender.sv",
    "build/eco/rtl/rtl/toggle_receiver.sv",
    "build/eco/rtl/rtl/sram_512x64.sv",
    "build/eco/rtl/rtl/sram_256x48.sv",
    "build/eco/rtl/rtl/sram_256x32.sv",
    "build/eco/rtl/rtl/dm_fifo.sv",
    "build/eco/rtl/rtl/capture_writer.sv",
    "build/eco/rtl/rtl/capture_bank.sv",
    "build/eco/rtl/rtl/bank_mux.sv",
    "build/eco/rtl/rtl/descrambler.sv",
    "build/eco/rtl/rtl/cordic_rotate.sv",
    "build/eco/rtl/rtl/cordic_vector.sv",
    "build/eco/rtl/rtl/stitch_predictor.sv", "build/eco/rtl/rtl/hop_equalizer.sv",
    "build/eco/rtl/rtl/occasion_combiner.sv",
    "build/eco/rtl/rtl/twiddle_gen.sv",
    "build/eco/rtl/rtl/delay_lane.sv",
    "build/eco/rtl/rtl/delay_sweep.sv",
    "build/eco/rtl/rtl/profile_bank.sv",
    "build/eco/rtl/rtl/detector.sv",
    "build/eco/rtl/rtl/measurement_control.sv",
    "build/eco/rtl/rtl/ahb_regfile.sv",
    "build/eco/rtl/rtl/otdoa_rx.sv"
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
      "build/eco/rtl/tb/otdoa_rx_tb.sv"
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
      "+test=clip_full_scale",
      "+test=clip_outside +seed=2",
      "+test=occasion_flip",
      "+test=cell_change",
      "+test=clip_reset_core",
      "+test=clip_reset_ahb",
      "+test=clip_reset_dm",
      "+test=busy +sequence=clip_start_clear",
      "+test=clip_aborts",
      "+test=clip_burst"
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
