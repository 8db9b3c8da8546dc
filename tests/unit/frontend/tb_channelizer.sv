// ---------------------------------------------------------------------------
// tb_channelizer.sv : channelizer bench driven from a sample file
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_channelizer;

  logic             clk_rf = 1'b0;
  logic             rst_n = 1'b0;
  logic [2:0]       frame_cycle = 3'd0;
  logic [11:0]      adc_sample_i = '0;
  logic [11:0]      adc_sample_q = '0;
  logic [3:0][23:0] tuning_word;
  logic [1:0]       out_context;
  logic [11:0]      out_i;
  logic [11:0]      out_q;
  logic             out_valid;
  logic [5:0]       out_gain;

  bbrx_channelizer dut (
    .test_mode    (1'b0),
    .clk_rf       (clk_rf),
    .rst_n        (rst_n),
    .frame_cycle  (frame_cycle),
    .adc_sample_i (adc_sample_i),
    .adc_sample_q (adc_sample_q),
    .adc_gain     (6'd32),
    .tuning_word  (tuning_word),
    .out_context  (out_context),
    .out_i        (out_i),
    .out_q        (out_q),
    .out_valid    (out_valid),
    .out_gain     (out_gain)
  );

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [23:0] samples [0:65535];
  int          sample_count;
  int          sample_index = 0;
  int          cycle = 0;
  string       sample_file;
  int          word0 = 0;
  int          word1 = 0;
  int          word2 = 0;
  int          word3 = 0;
  int          retune_at = -1;
  int          retune_word = 0;
  int          reset_at = -1;

  always #3.90625 clk_rf = ~clk_rf;

  // The clk_adc register changes at the edges after which frame_cycle is
  // 0 and 4, as in the top. Sample 0 is the even sample of its pair.
  always @(posedge clk_rf) begin
    frame_cycle <= frame_cycle + 3'd1;
    cycle <= cycle + 1;
    if (cycle == retune_at) begin
      tuning_word[2] <= 24'(retune_word);
    end
    if ((frame_cycle == 3'd7 || (frame_cycle == 3'd3 && sample_index > 0)) && sample_index < sample_count) begin
      adc_sample_i <= samples[sample_index][23:12];
      adc_sample_q <= samples[sample_index][11:0];
      sample_index <= sample_index + 1;
    end
  end

  // ==========================================================================
  // Output record
  // ==========================================================================

  always @(posedge clk_rf) begin
    if (out_valid) begin
      $display("OUT %0d %0d %0d %0d %0d", cycle, frame_cycle, out_context, $signed(out_i), $signed(out_q));
    end
  end

  initial begin
    if (!$value$plusargs("samples=%s", sample_file)) begin
      $fatal(1, "no +samples");
    end
    if (!$value$plusargs("count=%d", sample_count)) begin
      $fatal(1, "no +count");
    end
    void'($value$plusargs("tw0=%h", word0));
    void'($value$plusargs("tw1=%h", word1));
    void'($value$plusargs("tw2=%h", word2));
    void'($value$plusargs("tw3=%h", word3));
    tuning_word = {word3[23:0], word2[23:0], word1[23:0], word0[23:0]};
    $readmemh(sample_file, samples);
    repeat (21) @(posedge clk_rf);
    rst_n <= 1'b1;
    $display("RELEASE %0d %0d", cycle, sample_index);
    void'($value$plusargs("retune_at=%d", retune_at));
    void'($value$plusargs("retune_word=%h", retune_word));
    if ($value$plusargs("reset_at=%d", reset_at)) begin
      wait (cycle == reset_at);
      rst_n <= 1'b0;
      repeat (32) @(posedge clk_rf);
      rst_n <= 1'b1;
      $display("RELEASE %0d %0d", cycle, sample_index);
    end
    wait (sample_index == sample_count);
    $finish;
  end

endmodule
