{
  "top": "bbrx_lane",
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
    "rtl/bbrx_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_lane",
      "period_ns": 15.625,
      "target_ns": 15.625
    },
    {
      "port": "clk_lc",
      "period_ns": 20.833,
      "target_ns": 20.833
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
      "rtl/bbrx_top.sv",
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
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +period_is_clk_lane",
      "+test=basic +period_is_clk_lane",
      "+test=reset_rf +period_is_clk_lane",
      "+test=reset_lc +period_is_clk_lane",
      "+test=reset_min +seed=3 +period_is_clk_lane",
      "+test=r1_3dh5 +period_is_clk_lane",
      "+test=r2 +period_is_clk_lane",
      "+test=r3_levels +period_is_clk_lane",
      "+test=r6_commit +period_is_clk_lane",
      "+test=r7_image +period_is_clk_lane",
      "+test=r8_hv1 +period_is_clk_lane",
      "+test=edr_mix +period_is_clk_lane"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bbrx_model",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bbrx_lane.mk",
    "sdc": [
      "constraints/bbrx_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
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