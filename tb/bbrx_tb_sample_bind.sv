// ---------------------------------------------------------------------------
// bbrx_tb_sample_bind.sv : sample reference bound beside the four lanes
// ---------------------------------------------------------------------------
// The reference watches the top's ports and each lane instance's sample
// port, so this file belongs to the sample-level bench only.
bind bbrx_top bbrx_tb_sample_ref u_sample_ref (
  .clk_rf      (clk_rf),
  .clk_lc      (clk_lc),
  .rst_rf_n    (rst_rf_n),
  .rst_lc_n    (rst_lc_n),
  .adc_i       (adc_i),
  .adc_q       (adc_q),
  .adc_strobe  (adc_strobe),
  .rf_gain     (rf_gain),
  .lc_in_data  (lc_in_data),
  .lc_in_valid (lc_in_valid),
  .lc_in_ready (lc_in_ready),
  .lane_clock  ({u_lane3.clk_lane,  u_lane2.clk_lane,  u_lane1.clk_lane,  u_lane0.clk_lane}),
  .lane_i      ({u_lane3.smp_i,     u_lane2.smp_i,     u_lane1.smp_i,     u_lane0.smp_i}),
  .lane_q      ({u_lane3.smp_q,     u_lane2.smp_q,     u_lane1.smp_q,     u_lane0.smp_q}),
  .lane_valid  ({u_lane3.smp_valid, u_lane2.smp_valid, u_lane1.smp_valid, u_lane0.smp_valid}),
  .lane_gain   ({u_lane3.smp_gain,  u_lane2.smp_gain,  u_lane1.smp_gain,  u_lane0.smp_gain})
);
