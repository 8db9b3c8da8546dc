// ---------------------------------------------------------------------------
// tb_gain_path.sv : radio gain code from the AGC to the lanes
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_gain_path;

  logic             clk_rf = 1'b0;
  logic             clk_adc = 1'b0;
  logic             rst_n = 1'b0;
  logic [2:0]       frame_cycle = 3'd0;
  logic [9:0]       adc_i = '0;
  logic [9:0]       adc_q = '0;
  logic             agc_enable = 1'b0;
  logic [5:0]       agc_manual = 6'd32;
  logic [3:0]       agc_window = 4'd10;
  logic [7:0]       agc_target = 8'd64;

  logic [9:0]       captured_i;
  logic [9:0]       captured_q;
  logic [11:0]      dc_i;
  logic [11:0]      dc_q;
  logic [11:0]      corrected_i;
  logic [11:0]      corrected_q;
  logic [5:0]       rf_gain;
  logic [5:0]       radio_gain;
  logic [5:0]       dc_gain;
  logic [5:0]       corrected_gain;
  logic [1:0]       channel_context;
  logic [11:0]      channel_i;
  logic [11:0]      channel_q;
  logic             channel_valid;
  logic [5:0]       channel_gain;
  logic [3:0][11:0] smp_i;
  logic [3:0][11:0] smp_q;
  logic [3:0]       smp_valid;
  logic [3:0][5:0]  smp_gain;

  // ==========================================================================
  // Front end
  // ==========================================================================

  bbrx_adc_capture u_capture (
    .clk_adc  (clk_adc),
    .adc_i    (adc_i),
    .adc_q    (adc_q),
    .sample_i (captured_i),
    .sample_q (captured_q)
  );

  bbrx_dc_remove u_dc (
    .clk_adc  (clk_adc),
    .rst_n    (rst_n),
    .dc_shift (4'd8),
    .sample_i (captured_i),
    .sample_q (captured_q),
    .in_gain  (radio_gain),
    .out_i    (dc_i),
    .out_q    (dc_q),
    .out_gain (dc_gain)
  );

  bbrx_iq_correct u_iq (
    .clk_adc  (clk_adc),
    .iq_gain  (16'h4000),
    .iq_phase (16'h0000),
    .sample_i (dc_i),
    .sample_q (dc_q),
    .in_gain  (dc_gain),
    .out_i    (corrected_i),
    .out_q    (corrected_q),
    .out_gain (corrected_gain)
  );

  bbrx_agc u_agc (
    .clk_adc    (clk_adc),
    .rst_n      (rst_n),
    .sample_i   (dc_i),
    .sample_q   (dc_q),
    .agc_window (agc_window),
    .agc_target (agc_target),
    .agc_enable (agc_enable),
    .agc_manual (agc_manual),
    .rf_gain    (rf_gain),
    .radio_gain (radio_gain)
  );

  bbrx_channelizer u_channelizer (
    .test_mode    (1'b0),
    .clk_rf       (clk_rf),
    .rst_n        (rst_n),
    .frame_cycle  (frame_cycle),
    .adc_sample_i (corrected_i),
    .adc_sample_q (corrected_q),
    .adc_gain     (corrected_gain),
    .tuning_word  ('0),
    .out_context  (channel_context),
    .out_i        (channel_i),
    .out_q        (channel_q),
    .out_valid    (channel_valid),
    .out_gain     (channel_gain)
  );

  bbrx_crossbar u_crossbar (
    .clk_rf      (clk_rf),
    .rst_n       (rst_n),
    .frame_cycle (frame_cycle),
    .in_context  (channel_context),
    .in_i        (channel_i),
    .in_q        (channel_q),
    .in_valid    (channel_valid),
    .in_gain     (channel_gain),
    .xbar_entry  ({2'd3, 2'd2, 2'd1, 2'd0}),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_valid   (smp_valid),
    .smp_gain    (smp_gain)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // clk_adc rises with the clk_rf edges after which frame_cycle is 0 and 4,
  // as the gated divider of the top gives it.
  logic [2:0] next_cycle = 3'd0;
  int         cycle = 0;

  initial begin
    forever begin
      clk_rf = 1'b1;
      clk_adc = next_cycle[1:0] == 2'd0;
      #0.5;
      frame_cycle = next_cycle;
      cycle = cycle + 1;
      #3.40625;
      clk_rf = 1'b0;
      clk_adc = 1'b0;
      #3.90625;
      next_cycle = next_cycle + 3'd1;
    end
  end

  // ==========================================================================
  // Radio
  // ==========================================================================

  // The radio applies a gain word from the eighth clk_adc edge after the
  // edge that changed it. The word after each edge is kept, and the sample
  // captured at edge e is scaled by the word that followed edge e - 8.
  localparam int RADIO_LATENCY = 8;
  localparam int MAX_EDGES = 65536;

  logic [39:0] base [MAX_EDGES];
  logic [5:0]  manual [MAX_EDGES];
  logic [5:0]  word_after [MAX_EDGES];
  int          edge_count = 0;
  int          edge_total;
  string       base_file;
  string       manual_file;
  int          setting;

  function automatic logic [9:0] radio_sample(input logic [19:0] value, input logic [5:0] gain);
    real scaled;
    int  rounded;
    scaled = real'($signed(value)) / 64.0 * (2.0 ** ((real'(gain) - 32.0) / 4.0));
    rounded = $rtoi(scaled + (scaled >= 0.0 ? 0.5 : -0.5));
    if (rounded > 511) rounded = 511;
    if (rounded < -512) rounded = -512;
    return 10'(rounded);
  endfunction

  always @(posedge clk_adc) begin
    logic [5:0] applied;
    #1;
    edge_count = edge_count + 1;
    word_after[edge_count] = rf_gain;
    applied = edge_count + 1 > RADIO_LATENCY ? word_after[edge_count + 1 - RADIO_LATENCY] : 6'd32;
    adc_i = radio_sample(base[edge_count + 1][39:20], applied);
    adc_q = radio_sample(base[edge_count + 1][19:0], applied);
    agc_manual = manual[edge_count];
    $display("CAP %0d %0d %0d %0d %0d", edge_count + 1, frame_cycle == 3'd0 ? 4 : 0, applied,
             $signed(adc_i), $signed(adc_q));
  end

  // ==========================================================================
  // Record
  // ==========================================================================

  always @(posedge clk_rf) begin
    #0.7;
    if (channel_valid) begin
      $display("OUT %0d %0d %0d %0d %0d %0d", cycle, frame_cycle, channel_context,
               $signed(channel_i), $signed(channel_q), channel_gain);
    end
    // lanes capture at the edges after which frame_cycle is even
    if (!frame_cycle[0]) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (smp_valid[lane]) begin
          $display("SMP %0d %0d %0d %0d %0d", cycle, lane, $signed(smp_i[lane]), $signed(smp_q[lane]),
                   smp_gain[lane]);
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("base=%s", base_file)) $fatal(1, "no +base");
    if (!$value$plusargs("manual=%s", manual_file)) $fatal(1, "no +manual");
    if (!$value$plusargs("edges=%d", edge_total)) $fatal(1, "no +edges");
    if ($value$plusargs("agc_enable=%d", setting)) agc_enable = setting[0];
    if ($value$plusargs("agc_window=%d", setting)) agc_window = 4'(setting);
    if ($value$plusargs("agc_target=%d", setting)) agc_target = 8'(setting);
    $readmemh(base_file, base);
    $readmemh(manual_file, manual);
    repeat (40) @(posedge clk_rf);
    #2 rst_n = 1'b1;
    wait (edge_count == edge_total);
    $finish;
  end

endmodule
