{
  "top": "bbrx_top",
  "files": [
    "rtl/bbrx_sync.sv",
    "rtl/bbrx_reset_sync.sv", "rtl/bbrx_reset_clear.sv",
    "rtl/bbrx_clock_gate.sv",
    "rtl/bbrx_sram_history.sv",
    "rtl/bbrx_sram_payload.sv",
    "rtl/bbrx_channel_coefficients.sv",
    "rtl/bbrx_channel_filter.sv",
    "rtl/bbrx_lane_gain.sv",
    "rtl/bbrx_cordic.sv",
    "rtl/bbrx_gfsk_discriminator.sv",
    "rtl/bbrx_access_correlator.sv",
    "rtl/bbrx_sample_history.sv",
    "rtl/bbrx_dpsk_demod.sv",
    "rtl/bbrx_whitening.sv",
    "rtl/bbrx_hec.sv",
    "rtl/bbrx_fec13.sv",
    "rtl/bbrx_fec23.sv",
    "rtl/bbrx_crc16.sv",
    "rtl/bbrx_packet_decoder.sv",
    "rtl/bbrx_payload_buffer.sv",
    "rtl/bbrx_pay_output.sv", "rtl/bbrx_record_output.sv",
    "rtl/bbrx_lane_config.sv",
    "rtl/bbrx_lane_front.sv",
    "rtl/bbrx_lane_back.sv",
    "rtl/bbrx_lane.sv",
    "rtl/bbrx_clock_mux.sv",
    "rtl/bbrx_handshake_source.sv",
    "rtl/bbrx_handshake_sink.sv",
    "rtl/bbrx_clock_reset.sv",
    "rtl/bbrx_adc_capture.sv",
    "rtl/bbrx_dc_remove_rail.sv",
    "rtl/bbrx_dc_remove.sv",
    "rtl/bbrx_iq_correct.sv",
    "rtl/bbrx_agc.sv",
    "rtl/bbrx_sincos_rom.sv",
    "rtl/bbrx_sincos_table.sv",
    "rtl/bbrx_nco.sv",
    "rtl/bbrx_mixer.sv",
    "rtl/bbrx_halfband_rail.sv",
    "rtl/bbrx_halfband.sv",
    "rtl/bbrx_channelizer.sv",
    "rtl/bbrx_crossbar_port.sv",
    "rtl/bbrx_crossbar.sv",
    "rtl/bbrx_config_decode.sv",
    "rtl/bbrx_output_merge.sv",
    "rtl/bbrx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_rf",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "clk_lc",
      "period_ns": 20.833,
      "target_ns": 20.833
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_rf_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_lc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bbrx_tb",
    "files": [
      "tb/bbrx_tb_radio.sv",
      "tb/bbrx_tb_lc_source.sv",
      "tb/bbrx_tb_monitor.sv",
      "tb/bbrx_tb_checks.sv",
      "tb/bbrx_tb_agc_ref.sv",
      "tb/bbrx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=reset_rf",
      "+test=reset_lc",
      "+test=reset_min +seed=3",
      "+test=r1_3dh5",
      "+test=r2",
      "+test=r3_levels",
      "+test=r6_commit",
      "+test=r7_image",
      "+test=r8_hv1",
      "+test=edr_mix"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bbrx_model",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "bbrx_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bbrx_top.mk",
    "sdc": [
      "constraints/bbrx_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "rf_cycles_per_lane_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Lancelot VGA controller datasheet, section 1 (two-clock line buffers)",
      "Bluetooth Core Specification, Volume 2, Parts A and B"
    ]
  }
}