// ---------------------------------------------------------------------------
// bbrx_halfband.sv : interleaved 11-tap half-band decimator, four contexts
// ---------------------------------------------------------------------------
module bbrx_halfband (
  input  logic        clk,
  input  logic        test_mode,

  input  logic        even_sample,
  input  logic [12:0] in_i,
  input  logic [12:0] in_q,

  output logic [11:0] out_i,
  output logic [11:0] out_q
);

  // Context c delivers its even sample in frame cycle 2c+1 and its odd sample
  // in 2c+2. The filter output for c is formed while the odd sample is at the
  // input and leaves the last stage in frame cycle 2c.

  // ==========================================================================
  // Interleaved delay lines
  // ==========================================================================

  // Each line advances once per context. While the odd sample of context c
  // is at the input, odd line position 4k-1 holds its odd sample k pairs old
  // and even line position 4k its even sample k pairs old.
  logic [19:0][12:0] odd_line_i;
  logic [19:0][12:0] odd_line_q;
  logic [8:0][12:0]  even_line_i;
  logic [8:0][12:0]  even_line_q;
  logic              clk_even;
  logic              clk_odd;

  bbrx_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (even_sample),
    .test_enable (test_mode),
    .clk_gated   (clk_even)
  );

  bbrx_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (~even_sample),
    .test_enable (test_mode),
    .clk_gated   (clk_odd)
  );

  always_ff @(posedge clk_even) begin
    if (even_sample) begin
      even_line_i <= {even_line_i[7:0], in_i};
      even_line_q <= {even_line_q[7:0], in_q};
    end
  end

  always_ff @(posedge clk_odd) begin
    if (!even_sample) begin
      odd_line_i <= {odd_line_i[18:0], in_i};
      odd_line_q <= {odd_line_q[18:0], in_q};
    end
  end

  // ==========================================================================
  // Arithmetic, one rail each
  // ==========================================================================

  bbrx_halfband_rail u_rail_i (
    .clk         (clk),
    .newest      (in_i),
    .odd_tap_1   (odd_line_i[3]),
    .odd_tap_2   (odd_line_i[7]),
    .odd_tap_3   (odd_line_i[11]),
    .odd_tap_4   (odd_line_i[15]),
    .odd_tap_5   (odd_line_i[19]),
    .even_center (even_line_i[8]),
    .out         (out_i)
  );

  bbrx_halfband_rail u_rail_q (
    .clk         (clk),
    .newest      (in_q),
    .odd_tap_1   (odd_line_q[3]),
    .odd_tap_2   (odd_line_q[7]),
    .odd_tap_3   (odd_line_q[11]),
    .odd_tap_4   (odd_line_q[15]),
    .odd_tap_5   (odd_line_q[19]),
    .even_center (even_line_q[8]),
    .out         (out_q)
  );

endmodule
