// ---------------------------------------------------------------------------
// bbrx_iq_correct.sv : I/Q gain and phase correction
// ---------------------------------------------------------------------------
module bbrx_iq_correct (
  input  logic        clk_adc,

  input  logic [15:0] iq_gain,
  input  logic [15:0] iq_phase,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic [5:0]  in_gain,

  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic [5:0]  out_gain
);

  // The settings arrive from clk_rf registers. They are copied on clk_adc so
  // that the multiply is not timed from a clk_rf edge one period away.
  logic [15:0] gain;
  logic [15:0] phase;

  always_ff @(posedge clk_adc) begin
    gain  <= iq_gain;
    phase <= iq_phase;
  end

  logic signed [28:0] sum;
  logic signed [14:0] rounded;

  assign sum     = 29'(signed'(gain) * signed'(sample_q)) + 29'(signed'(phase) * signed'(sample_i));
  assign rounded = 15'((sum + 29'sd8192) >>> 14);

  always_ff @(posedge clk_adc) begin
    out_i    <= sample_i;
    out_gain <= in_gain;
    if (rounded > 15'sd2047) begin
      out_q <= 12'h7ff;
    end else if (rounded < -15'sd2048) begin
      out_q <= 12'h800;
    end else begin
      out_q <= rounded[11:0];
    end
  end

endmodule
