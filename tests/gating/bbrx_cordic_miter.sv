// ---------------------------------------------------------------------------
// bbrx_cordic_miter.sv : gated CORDIC against release 1.2
// ---------------------------------------------------------------------------
module bbrx_cordic_miter #(
  parameter int WIDTH = 12
) (
  input  logic                    clk,
  input  logic                    first,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic signed [WIDTH-1:0] in_i,
  input  logic signed [WIDTH-1:0] in_q
);

  logic             release_valid;
  logic [11:0]      release_phase;
  logic [WIDTH:0]   release_magnitude;
  logic             gated_valid;
  logic [11:0]      gated_phase;
  logic [WIDTH:0]   gated_magnitude;

  bbrx_cordic_r12 #(.WIDTH(WIDTH)) u_release (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_valid (release_valid),
    .phase     (release_phase),
    .magnitude (release_magnitude)
  );

  bbrx_cordic #(.WIDTH(WIDTH)) u_gated (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_valid (gated_valid),
    .phase     (gated_phase),
    .magnitude (gated_magnitude)
  );

  // Each stage that holds a valid sample holds the same one in both. These
  // are proved with the outputs and make the induction short.
  localparam int STAGES = 6;

  for (genvar stage = 0; stage <= STAGES; stage++) begin : g_stage
    always_comb begin
      if (u_gated.valid_pipe[stage]) begin
        assert (u_gated.x_pipe[stage] == u_release.x_pipe[stage]);
        assert (u_gated.y_pipe[stage] == u_release.y_pipe[stage]);
        assert (u_gated.z_pipe[stage] == u_release.z_pipe[stage]);
      end
    end
  end

  // The stages now hold their last sample between valid ones, so phase and
  // magnitude are compared only where out_valid marks them.
  always_comb begin
    assert (u_gated.valid_pipe == u_release.valid_pipe);
    if (first) begin
      assume (!rst_n);
    end
    assert (gated_valid == release_valid);
    if (gated_valid) begin
      assert (gated_phase == release_phase);
      assert (gated_magnitude == release_magnitude);
    end
  end

endmodule
