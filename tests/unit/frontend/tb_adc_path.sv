// ---------------------------------------------------------------------------
// tb_adc_path.sv : ADC capture, DC removal, I/Q correction and AGC bench
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_adc_path;

  logic        clk_adc = 1'b0;
  logic        rst_n = 1'b0;
  logic [9:0]  adc_i = '0;
  logic [9:0]  adc_q = '0;
  logic [3:0]  dc_shift;
  logic [15:0] iq_gain;
  logic [15:0] iq_phase;
  logic [3:0]  agc_window;
  logic [7:0]  agc_target;
  logic        agc_enable = 1'b1;
  logic [5:0]  agc_manual = 6'd32;

  logic [9:0]  captured_i;
  logic [9:0]  captured_q;
  logic [11:0] dc_i;
  logic [11:0] dc_q;
  logic [11:0] out_i;
  logic [11:0] out_q;
  logic [5:0]  rf_gain;
  logic [5:0]  radio_gain;
  logic [5:0]  dc_gain;
  logic [5:0]  out_gain;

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
    .dc_shift (dc_shift),
    .sample_i (captured_i),
    .sample_q (captured_q),
    .in_gain  (radio_gain),
    .out_i    (dc_i),
    .out_q    (dc_q),
    .out_gain (dc_gain)
  );

  bbrx_iq_correct u_iq (
    .clk_adc  (clk_adc),
    .iq_gain  (iq_gain),
    .iq_phase (iq_phase),
    .sample_i (dc_i),
    .sample_q (dc_q),
    .in_gain  (dc_gain),
    .out_i    (out_i),
    .out_q    (out_q),
    .out_gain (out_gain)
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

  // ==========================================================================
  // Stimulus and record
  // ==========================================================================

  logic [23:0] samples [0:65535];
  int          sample_count;
  int          edge_count = 0;
  int          manual_at = -1;
  int          manual_value = 0;
  int          setting;
  string       sample_file;
  logic [11:0] dc_i_last;
  logic [11:0] dc_q_last;

  always #15.625 clk_adc = ~clk_adc;

  // Sample n is captured at edge n, the DC output follows at edge n+1 and the
  // corrected sample and gain word at edge n+2.
  always @(posedge clk_adc) begin
    if (rst_n) begin
      edge_count <= edge_count + 1;
      adc_i <= samples[edge_count + 1][21:12];
      adc_q <= samples[edge_count + 1][9:0];
    end
  end

  always @(negedge clk_adc) begin
    if (rst_n && edge_count >= 3) begin
      $display("ADC %0d %0d %0d %0d %0d %0d", edge_count - 3, $signed(dc_i_last), $signed(dc_q_last),
               $signed(out_i), $signed(out_q), rf_gain);
    end
    dc_i_last <= dc_i;
    dc_q_last <= dc_q;
    if (edge_count == manual_at) begin
      agc_enable <= 1'b0;
      agc_manual <= 6'(manual_value);
    end
  end

  initial begin
    if (!$value$plusargs("samples=%s", sample_file)) $fatal(1, "no +samples");
    if (!$value$plusargs("count=%d", sample_count)) $fatal(1, "no +count");
    if (!$value$plusargs("dc_shift=%d", setting)) $fatal(1, "no +dc_shift");
    dc_shift = 4'(setting);
    if (!$value$plusargs("iq_gain=%h", setting)) $fatal(1, "no +iq_gain");
    iq_gain = 16'(setting);
    if (!$value$plusargs("iq_phase=%h", setting)) $fatal(1, "no +iq_phase");
    iq_phase = 16'(setting);
    if (!$value$plusargs("agc_window=%d", setting)) $fatal(1, "no +agc_window");
    agc_window = 4'(setting);
    if (!$value$plusargs("agc_target=%d", setting)) $fatal(1, "no +agc_target");
    agc_target = 8'(setting);
    void'($value$plusargs("agc_manual_at=%d", manual_at));
    void'($value$plusargs("agc_manual=%d", manual_value));
    $readmemh(sample_file, samples);
    repeat (5) @(negedge clk_adc);
    adc_i <= samples[0][21:12];
    adc_q <= samples[0][9:0];
    rst_n <= 1'b1;
    wait (edge_count == sample_count + 2);
    @(negedge clk_adc);
    $finish;
  end

endmodule
