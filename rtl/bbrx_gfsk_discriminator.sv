// ---------------------------------------------------------------------------
// bbrx_gfsk_discriminator.sv : phase difference per sample, GFSK frequency
// ---------------------------------------------------------------------------
module bbrx_gfsk_discriminator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  input  logic               in_valid,
  output logic signed [11:0] frequency,
  output logic [8:0]         index,
  output logic               out_valid
);

  // -------------------------------------------------------------------------
  // Phase
  // -------------------------------------------------------------------------
  logic        phase_valid;
  logic [11:0] phase;
  logic [12:0] magnitude;

  bbrx_cordic #(.WIDTH(12)) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (1'b0),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_valid (phase_valid),
    .phase     (phase),
    .magnitude (magnitude)
  );

  // -------------------------------------------------------------------------
  // Difference, wrapping modulo one turn
  // -------------------------------------------------------------------------
  logic [11:0] last_phase;
  logic [8:0]  next_index;
  logic        clk_phase;

  // The gate is also open during reset, so that these registers are
  // cleared where a simulation from a random start sees no reset edge.
  bbrx_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (phase_valid | ~rst_n),
    .test_enable (test_mode),
    .clk_gated   (clk_phase)
  );

  always_ff @(posedge clk_phase or negedge rst_n) begin
    if (!rst_n) begin
      last_phase <= '0;
      frequency  <= '0;
      index      <= '0;
      next_index <= '0;
    end else if (phase_valid) begin
      last_phase <= phase;
      frequency  <= phase - last_phase;
      index      <= next_index;
      next_index <= next_index + 9'd1;
    end
  end

  // The index counts outputs from reset, so it equals the history index of
  // the same sample, which counts inputs from the same reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= phase_valid;
    end
  end

endmodule
