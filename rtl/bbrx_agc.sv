// ---------------------------------------------------------------------------
// bbrx_agc.sv : windowed magnitude AGC driving the radio gain
// ---------------------------------------------------------------------------
module bbrx_agc (
  input  logic        clk_adc,
  input  logic        rst_n,

  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,

  input  logic [3:0]  agc_window,
  input  logic [7:0]  agc_target,
  input  logic        agc_enable,
  input  logic [5:0]  agc_manual,

  output logic [5:0]  rf_gain,
  output logic [5:0]  radio_gain
);

  // ==========================================================================
  // Settings
  // ==========================================================================

  // The settings arrive from clk_rf registers and are copied on clk_adc, so
  // that the threshold logic is not timed from a clk_rf edge one period away.
  logic [3:0] window;
  logic [7:0] target;
  logic       enable;
  logic [5:0] manual;

  always_ff @(posedge clk_adc) begin
    window <= agc_window;
    target <= agc_target;
    enable <= agc_enable;
    manual <= agc_manual;
  end

  // ==========================================================================
  // Magnitude sum over the window
  // ==========================================================================

  logic [11:0] magnitude_i;
  logic [11:0] magnitude_q;
  logic [12:0] magnitude;

  assign magnitude_i = sample_i[11] ? 12'(-sample_i) : sample_i;
  assign magnitude_q = sample_q[11] ? 12'(-sample_q) : sample_q;
  assign magnitude   = 13'(magnitude_i) + 13'(magnitude_q);

  logic [14:0] count;
  logic [14:0] window_last;
  logic        window_end;
  logic [27:0] total;
  logic [27:0] total_next;

  assign window_last = 15'((16'd1 << window) - 16'd1);
  assign window_end  = count >= window_last;
  assign total_next  = total + 28'(magnitude);

  always_ff @(posedge clk_adc or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      total <= '0;
    end else if (window_end) begin
      count <= '0;
      total <= '0;
    end else begin
      count <= count + 15'd1;
      total <= total_next;
    end
  end

  // ==========================================================================
  // Thresholds
  // ==========================================================================

  // The mean over 2^W samples, divided by four, is compared with the target
  // times 181/128 (above it the gain steps down) and times 91/128 (below it
  // the gain steps up). Both sides are scaled by 2^(W+7) to avoid a divider.
  logic [32:0] scaled_total;
  logic [32:0] high_limit;
  logic [32:0] low_limit;

  assign scaled_total = {total_next, 5'd0};
  assign high_limit   = 33'(target * 8'd181) << window;
  assign low_limit    = 33'(target * 8'd91) << window;

  // ==========================================================================
  // Gain word
  // ==========================================================================

  always_ff @(posedge clk_adc or negedge rst_n) begin
    if (!rst_n) begin
      rf_gain <= 6'd32;
    end else if (!enable) begin
      rf_gain <= manual;
    end else if (window_end) begin
      if (scaled_total > high_limit && rf_gain != 6'd0) begin
        rf_gain <= rf_gain - 6'd1;
      end else if (scaled_total < low_limit && rf_gain != 6'd63) begin
        rf_gain <= rf_gain + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Radio latency
  // ==========================================================================

  // The radio applies a new word from the eighth clk_adc edge after it
  // changed, so the last stage holds the code of the sample in the capture
  // register. Reset fills the line with the word's own reset value.
  localparam int RADIO_LATENCY = 8;

  logic [RADIO_LATENCY-1:0][5:0] radio_line;

  always_ff @(posedge clk_adc or negedge rst_n) begin
    if (!rst_n) begin
      radio_line <= {RADIO_LATENCY{6'd32}};
    end else begin
      radio_line <= {radio_line[RADIO_LATENCY-2:0], rf_gain};
    end
  end

  assign radio_gain = radio_line[RADIO_LATENCY-1];

endmodule
