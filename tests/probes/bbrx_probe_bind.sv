// ---------------------------------------------------------------------------
// bbrx_probe_bind.sv : survivor probes bound beside the top
// ---------------------------------------------------------------------------
// The probes read lane and channelizer internals, so this file belongs to
// the probe bench only and never to the sign-off's bench.

// ===========================================================================
// Channelizer
// ===========================================================================
bind bbrx_top bbrx_probe_even_sample u_probe_even_sample (
  .clk_rf       (u_channelizer.clk_rf),
  .rst_n        (u_channelizer.rst_n),
  .frame_cycle  (u_channelizer.frame_cycle),
  .adc_sample_i (u_channelizer.adc_sample_i),
  .adc_sample_q (u_channelizer.adc_sample_q),
  .even_i       (u_channelizer.even_i),
  .even_q       (u_channelizer.even_q),
  .out_valid    (u_channelizer.out_valid)
);

// ===========================================================================
// Lane front
// ===========================================================================
bind bbrx_top bbrx_probe_gain_line u_probe_gain_line (
  .clk            (u_lane0.u_front.clk),
  .rst_n          (u_lane0.u_front.rst_n),
  .sample_valid   (u_lane0.u_front.sample_valid),
  .entry6         (u_lane0.u_front.gain_line[6]),
  .entry7         (u_lane0.u_front.gain_line[7]),
  .filter_phase   (u_lane0.u_front.filter_phase),
  .filtered_valid (u_lane0.u_front.filtered_valid),
  .filtered_gain  (u_lane0.u_front.filtered_gain)
);

bind bbrx_top bbrx_probe_filtered_gain u_probe_filtered_gain (
  .clk            (u_lane1.u_front.clk),
  .rst_n          (u_lane1.u_front.rst_n),
  .centre_entry   (u_lane1.u_front.gain_line[17]),
  .filtered_valid (u_lane1.u_front.filtered_valid),
  .filtered_gain  (u_lane1.u_front.filtered_gain),
  .hold           (u_lane1.u_front.hold_gain | u_lane1.u_front.correlator_locked)
);

bind bbrx_top bbrx_probe_lock_timer u_probe_lock_timer (
  .clk        (u_lane0.u_front.u_access_correlator.clk),
  .rst_n      (u_lane0.u_front.u_access_correlator.rst_n),
  .finalize   (u_lane0.u_front.u_access_correlator.finalize),
  .searching  (u_lane0.u_front.u_access_correlator.searching),
  .lock_timer (u_lane0.u_front.u_access_correlator.lock_timer)
);

bind bbrx_top bbrx_probe_sample_valid u_probe_sample_valid (
  .clk_lane   ({u_lane3.clk_lane, u_lane2.clk_lane, u_lane1.clk_lane, u_lane0.clk_lane}),
  .rst_lane_n ({u_lane3.rst_lane_n, u_lane2.rst_lane_n, u_lane1.rst_lane_n, u_lane0.rst_lane_n}),
  .smp_valid  ({u_lane3.smp_valid, u_lane2.smp_valid, u_lane1.smp_valid, u_lane0.smp_valid})
);

// ===========================================================================
// Lane configuration and decoder
// ===========================================================================
bind bbrx_top bbrx_probe_link_hold u_probe_link_hold (
  .clk_lc    (u_lane0.u_config.clk_lc),
  .clk_lane  (u_lane0.u_config.clk_lane),
  .word_link (u_lane0.u_config.word_data[24:0]),
  .hold_link (u_lane0.u_config.hold_link),
  .load      (u_lane0.u_config.load)
);

bind bbrx_top bbrx_probe_symbol_load u_probe_symbol_load (
  .clk          (u_lane0.u_back.u_decoder.clk),
  .rst_n        (u_lane0.u_back.u_decoder.rst_n),
  .accept       (u_lane0.u_back.u_decoder.accept),
  .in_payload   (u_lane0.u_back.u_decoder.state == u_lane0.u_back.u_decoder.PAYLOAD),
  .coding_dpsk  (u_lane0.u_back.u_decoder.coding == u_lane0.u_back.u_decoder.CODING_DPSK),
  .symbol_valid (u_lane0.u_back.u_decoder.demod_symbol_valid),
  .three_bits   (u_lane0.u_back.u_decoder.demod_three_bits),
  .symbol_bits  (u_lane0.u_back.u_decoder.demod_symbol_bits),
  .symbol_left  (u_lane0.u_back.u_decoder.symbol_left),
  .symbol_shift (u_lane0.u_back.u_decoder.symbol_shift)
);

// ===========================================================================
// Gated draw
// ===========================================================================
bind bbrx_top bbrx_probe_gain_line_reset u_probe_gain_line_reset (
  .clk            (u_lane2.u_front.clk),
  .rst_n          (u_lane2.u_front.rst_n),
  .sample_valid   (u_lane2.u_front.sample_valid),
  .sample_gain    (u_lane2.u_front.sample_gain),
  .filter_phase   (u_lane2.u_front.filter_phase),
  .filtered_valid (u_lane2.u_front.filtered_valid),
  .filtered_gain  (u_lane2.u_front.filtered_gain),
  .sync_found     (u_lane2.u_front.sync_found)
);
