// ---------------------------------------------------------------------------
// bbrx_gfsk_discriminator_miter.sv : gated discriminator against release 1.2
// ---------------------------------------------------------------------------
module bbrx_gfsk_discriminator_miter (
  input  logic               clk,
  input  logic               first,
  input  logic               rst_n,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  input  logic               in_valid
);

  localparam int STAGES = 6;

  logic signed [11:0] release_frequency;
  logic [8:0]         release_index;
  logic               release_valid;
  logic signed [11:0] gated_frequency;
  logic [8:0]         gated_index;
  logic               gated_valid;

  bbrx_gfsk_discriminator_r12 u_release (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_valid  (in_valid),
    .frequency (release_frequency),
    .index     (release_index),
    .out_valid (release_valid)
  );

  bbrx_gfsk_discriminator u_gated (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_valid  (in_valid),
    .frequency (gated_frequency),
    .index     (gated_index),
    .out_valid (gated_valid)
  );

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // Ports
  always_comb begin
    assert (gated_frequency == release_frequency);
    assert (gated_index == release_index);
    assert (gated_valid == release_valid);
  end

  // Phase difference registers
  always_comb begin
    assert (u_gated.last_phase == u_release.last_phase);
    assert (u_gated.next_index == u_release.next_index);
  end

  // CORDIC stages, equal while they carry a sample
  always_comb begin
    assert (u_gated.u_cordic.valid_pipe == u_release.u_cordic.valid_pipe);
    if (u_gated.u_cordic.valid_pipe[STAGES+1]) begin
      assert (u_gated.u_cordic.phase == u_release.u_cordic.phase);
    end
  end

  for (genvar stage = 0; stage <= STAGES; stage++) begin : g_stage
    always_comb begin
      if (u_gated.u_cordic.valid_pipe[stage]) begin
        assert (u_gated.u_cordic.x_pipe[stage] == u_release.u_cordic.x_pipe[stage]);
        assert (u_gated.u_cordic.y_pipe[stage] == u_release.u_cordic.y_pipe[stage]);
        assert (u_gated.u_cordic.z_pipe[stage] == u_release.u_cordic.z_pipe[stage]);
      end
    end
  end

endmodule
