// ---------------------------------------------------------------------------
// bbrx_top.sv : four-lane receive baseband top
// ---------------------------------------------------------------------------
module bbrx_top (
  // clocks and resets
  input  logic        clk_rf,
  input  logic        clk_lc,
  input  logic        scan_clk,
  input  logic        rst_rf_n,
  input  logic        rst_lc_n,

  // radio ADC and gain
  input  logic [9:0]  adc_i,
  input  logic [9:0]  adc_q,
  input  logic        adc_strobe,
  output logic [5:0]  rf_gain,

  // link controller in
  input  logic [31:0] lc_in_data,
  input  logic        lc_in_valid,
  output logic        lc_in_ready,

  // link controller out
  output logic [31:0] lc_out_data,
  output logic        lc_out_valid,
  input  logic        lc_out_ready,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  logic       clk_rf_root;
  logic       clk_lc_root;
  logic       clk_adc;
  logic [3:0] clk_lane;
  logic [2:0] frame_cycle;
  logic       rst_rf_sync_n;
  logic       rst_lc_sync_n;
  logic       link_clear_rf;
  logic       family_clear_lc;

  bbrx_clock_reset u_clock_reset (
    .clk_rf          (clk_rf),
    .clk_lc          (clk_lc),
    .scan_clk        (scan_clk),
    .rst_rf_n        (rst_rf_n),
    .rst_lc_n        (rst_lc_n),
    .adc_strobe      (adc_strobe),
    .test_mode       (test_mode),
    .clk_rf_root     (clk_rf_root),
    .clk_lc_root     (clk_lc_root),
    .clk_adc         (clk_adc),
    .clk_lane        (clk_lane),
    .frame_cycle     (frame_cycle),
    .rst_rf_sync_n   (rst_rf_sync_n),
    .rst_lc_sync_n   (rst_lc_sync_n),
    .link_clear_rf   (link_clear_rf),
    .family_clear_lc (family_clear_lc)
  );

  // =========================================================================
  // Configuration decode
  // =========================================================================

  logic [3:0]       cfg_valid;
  logic [3:0]       cfg_ready;
  logic [3:0][2:0]  cfg_addr;
  logic [3:0][31:0] cfg_data;
  logic [3:0]       cfg_last;
  logic [3:0][23:0] tuning_word;
  logic [3:0][1:0]  xbar_entry;
  logic [15:0]      iq_gain;
  logic [15:0]      iq_phase;
  logic [3:0]       dc_shift;
  logic [7:0]       agc_target;
  logic [3:0]       agc_window;
  logic             agc_enable;
  logic [5:0]       agc_manual;

  bbrx_config_decode u_config_decode (
    .clk_lc          (clk_lc_root),
    .rst_lc_n        (rst_lc_sync_n),
    .test_mode       (test_mode),
    .family_clear    (family_clear_lc),
    .lc_in_data      (lc_in_data),
    .lc_in_valid     (lc_in_valid),
    .lc_in_ready     (lc_in_ready),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_last        (cfg_last),
    .clk_rf          (clk_rf_root),
    .rst_rf_n        (rst_rf_sync_n),
    .link_clear      (link_clear_rf),
    .tuning_word     (tuning_word),
    .xbar_entry      (xbar_entry),
    .iq_gain         (iq_gain),
    .iq_phase        (iq_phase),
    .dc_shift        (dc_shift),
    .agc_target      (agc_target),
    .agc_window      (agc_window),
    .agc_enable      (agc_enable),
    .agc_manual      (agc_manual)
  );

  // =========================================================================
  // ADC front end, clk_adc
  // =========================================================================

  logic [9:0]  captured_i;
  logic [9:0]  captured_q;
  logic [11:0] dc_i;
  logic [11:0] dc_q;
  logic [11:0] corrected_i;
  logic [11:0] corrected_q;
  logic [5:0]  captured_gain;
  logic [5:0]  dc_gain;
  logic [5:0]  corrected_gain;

  bbrx_adc_capture u_adc_capture (
    .clk_adc  (clk_adc),
    .adc_i    (adc_i),
    .adc_q    (adc_q),
    .sample_i (captured_i),
    .sample_q (captured_q)
  );

  bbrx_dc_remove u_dc_remove (
    .clk_adc  (clk_adc),
    .rst_n    (rst_rf_sync_n),
    .dc_shift (dc_shift),
    .sample_i (captured_i),
    .sample_q (captured_q),
    .in_gain  (captured_gain),
    .out_i    (dc_i),
    .out_q    (dc_q),
    .out_gain (dc_gain)
  );

  bbrx_iq_correct u_iq_correct (
    .clk_adc  (clk_adc),
    .iq_gain  (iq_gain),
    .iq_phase (iq_phase),
    .sample_i (dc_i),
    .sample_q (dc_q),
    .in_gain  (dc_gain),
    .out_i    (corrected_i),
    .out_q    (corrected_q),
    .out_gain (corrected_gain)
  );

  bbrx_agc u_agc (
    .clk_adc    (clk_adc),
    .rst_n      (rst_rf_sync_n),
    .sample_i   (dc_i),
    .sample_q   (dc_q),
    .agc_window (agc_window),
    .agc_target (agc_target),
    .agc_enable (agc_enable),
    .agc_manual (agc_manual),
    .rf_gain    (rf_gain),
    .radio_gain (captured_gain)
  );

  // =========================================================================
  // Channelizer and crossbar, clk_rf
  // =========================================================================

  logic [1:0]       channel_context;
  logic [11:0]      channel_i;
  logic [11:0]      channel_q;
  logic             channel_valid;
  logic [5:0]       channel_gain;
  logic [3:0][11:0] smp_i;
  logic [3:0][11:0] smp_q;
  logic [3:0]       smp_valid;
  logic [3:0][5:0]  smp_gain;

  bbrx_channelizer u_channelizer (
    .clk_rf       (clk_rf_root),
    .rst_n        (rst_rf_sync_n),
    .test_mode    (test_mode),
    .frame_cycle  (frame_cycle),
    .adc_sample_i (corrected_i),
    .adc_sample_q (corrected_q),
    .adc_gain     (corrected_gain),
    .tuning_word  (tuning_word),
    .out_context  (channel_context),
    .out_i        (channel_i),
    .out_q        (channel_q),
    .out_valid    (channel_valid),
    .out_gain     (channel_gain)
  );

  bbrx_crossbar u_crossbar (
    .clk_rf      (clk_rf_root),
    .rst_n       (rst_rf_sync_n),
    .frame_cycle (frame_cycle),
    .in_context  (channel_context),
    .in_i        (channel_i),
    .in_q        (channel_q),
    .in_valid    (channel_valid),
    .in_gain     (channel_gain),
    .xbar_entry  (xbar_entry),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_valid   (smp_valid),
    .smp_gain    (smp_gain)
  );

  // =========================================================================
  // Lanes
  // =========================================================================

  logic [3:0]       pay_valid;
  logic [3:0]       pay_ready;
  logic [3:0][31:0] pay_data;
  logic [3:0]       pay_last;

  bbrx_lane u_lane0 (
    .clk_lane  (clk_lane[0]),
    .clk_lc    (clk_lc_root),
    .rst_rf_n  (rst_rf_n),
    .rst_lc_n  (rst_lc_n),
    .smp_i     (smp_i[0]),
    .smp_q     (smp_q[0]),
    .smp_valid (smp_valid[0]),
    .smp_gain  (smp_gain[0]),
    .cfg_valid (cfg_valid[0]),
    .cfg_ready (cfg_ready[0]),
    .cfg_addr  (cfg_addr[0]),
    .cfg_data  (cfg_data[0]),
    .cfg_last  (cfg_last[0]),
    .pay_valid (pay_valid[0]),
    .pay_ready (pay_ready[0]),
    .pay_data  (pay_data[0]),
    .pay_last  (pay_last[0]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:2]),
    .scan_out  (scan_out[3:2])
  );

  bbrx_lane u_lane1 (
    .clk_lane  (clk_lane[1]),
    .clk_lc    (clk_lc_root),
    .rst_rf_n  (rst_rf_n),
    .rst_lc_n  (rst_lc_n),
    .smp_i     (smp_i[1]),
    .smp_q     (smp_q[1]),
    .smp_valid (smp_valid[1]),
    .smp_gain  (smp_gain[1]),
    .cfg_valid (cfg_valid[1]),
    .cfg_ready (cfg_ready[1]),
    .cfg_addr  (cfg_addr[1]),
    .cfg_data  (cfg_data[1]),
    .cfg_last  (cfg_last[1]),
    .pay_valid (pay_valid[1]),
    .pay_ready (pay_ready[1]),
    .pay_data  (pay_data[1]),
    .pay_last  (pay_last[1]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:4]),
    .scan_out  (scan_out[5:4])
  );

  bbrx_lane u_lane2 (
    .clk_lane  (clk_lane[2]),
    .clk_lc    (clk_lc_root),
    .rst_rf_n  (rst_rf_n),
    .rst_lc_n  (rst_lc_n),
    .smp_i     (smp_i[2]),
    .smp_q     (smp_q[2]),
    .smp_valid (smp_valid[2]),
    .smp_gain  (smp_gain[2]),
    .cfg_valid (cfg_valid[2]),
    .cfg_ready (cfg_ready[2]),
    .cfg_addr  (cfg_addr[2]),
    .cfg_data  (cfg_data[2]),
    .cfg_last  (cfg_last[2]),
    .pay_valid (pay_valid[2]),
    .pay_ready (pay_ready[2]),
    .pay_data  (pay_data[2]),
    .pay_last  (pay_last[2]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:6]),
    .scan_out  (scan_out[7:6])
  );

  bbrx_lane u_lane3 (
    .clk_lane  (clk_lane[3]),
    .clk_lc    (clk_lc_root),
    .rst_rf_n  (rst_rf_n),
    .rst_lc_n  (rst_lc_n),
    .smp_i     (smp_i[3]),
    .smp_q     (smp_q[3]),
    .smp_valid (smp_valid[3]),
    .smp_gain  (smp_gain[3]),
    .cfg_valid (cfg_valid[3]),
    .cfg_ready (cfg_ready[3]),
    .cfg_addr  (cfg_addr[3]),
    .cfg_data  (cfg_data[3]),
    .cfg_last  (cfg_last[3]),
    .pay_valid (pay_valid[3]),
    .pay_ready (pay_ready[3]),
    .pay_data  (pay_data[3]),
    .pay_last  (pay_last[3]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[9:8]),
    .scan_out  (scan_out[9:8])
  );

  // =========================================================================
  // Output merge
  // =========================================================================

  bbrx_output_merge u_output_merge (
    .clk_lc       (clk_lc_root),
    .rst_lc_n     (rst_lc_sync_n),
    .pay_valid    (pay_valid),
    .pay_ready    (pay_ready),
    .pay_data     (pay_data),
    .pay_last     (pay_last),
    .lc_out_data  (lc_out_data),
    .lc_out_valid (lc_out_valid),
    .lc_out_ready (lc_out_ready)
  );

  // =========================================================================
  // Scan
  // =========================================================================
  // The top's own chains, 1:0, are stitched after synthesis.
  assign scan_out[1:0] = 2'b00;

endmodule
