// ---------------------------------------------------------------------------
// bbrx_channel_filter_miter.sv : gated channel filter against release 1.2
// ---------------------------------------------------------------------------
module bbrx_channel_filter_miter (
  input  logic               clk,
  input  logic               first,
  input  logic               rst_n,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  input  logic               in_valid
);

  localparam int CHANNEL_TAPS = 36;
  localparam int HALF         = CHANNEL_TAPS / 2;

  logic signed [15:0] release_i;
  logic signed [15:0] release_q;
  logic               release_valid;
  logic signed [15:0] gated_i;
  logic signed [15:0] gated_q;
  logic               gated_valid;

  bbrx_channel_filter_r12 #(.CHANNEL_TAPS(CHANNEL_TAPS)) u_release (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_valid  (in_valid),
    .out_i     (release_i),
    .out_q     (release_q),
    .out_valid (release_valid)
  );

  bbrx_channel_filter #(.CHANNEL_TAPS(CHANNEL_TAPS)) u_gated (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_valid  (in_valid),
    .out_i     (gated_i),
    .out_q     (gated_q),
    .out_valid (gated_valid)
  );

  // Reset first, from a common power-up value of the unreset outputs
  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (gated_i == release_i);
      assume (gated_q == release_q);
    end
  end

  // Arithmetic between the stages, cut by the script. Equal inputs give
  // equal outputs, because the two copies compute the same function.
  logic same_preadd;
  logic same_held_2;
  logic same_held_4;

  always_comb begin
    same_preadd = 1'b1;
    for (int pair = 0; pair < HALF; pair++) begin
      same_preadd &= u_gated.preadd[pair] == u_release.preadd[pair];
    end
    same_held_2 = 1'b1;
    for (int index = 0; index < 8; index++) begin
      same_held_2 &= u_gated.g_level[2].g_register.held[index] == u_release.g_level[2].g_register.held[index];
    end
    same_held_4 = 1'b1;
    for (int index = 0; index < 2; index++) begin
      same_held_4 &= u_gated.g_level[4].g_register.held[index] == u_release.g_level[4].g_register.held[index];
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_node_2
    always_comb begin
      if (same_preadd) begin
        assume (u_gated.g_level[2].node[index] == u_release.g_level[2].node[index]);
      end
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_node_4
    always_comb begin
      if (same_held_2) begin
        assume (u_gated.g_level[4].node[index] == u_release.g_level[4].node[index]);
      end
    end
  end

  always_comb begin
    if (same_held_4) begin
      assume (u_gated.saturated == u_release.saturated);
    end
  end

  // Ports
  always_comb begin
    assert (gated_i == release_i);
    assert (gated_q == release_q);
    assert (gated_valid == release_valid);
  end

  // Lines and control, which load as in release 1.2
  for (genvar tap = 0; tap < CHANNEL_TAPS; tap++) begin : g_line
    always_comb begin
      assert (u_gated.line_i[tap] == u_release.line_i[tap]);
      assert (u_gated.line_q[tap] == u_release.line_q[tap]);
    end
  end

  always_comb begin
    assert (u_gated.decimate_phase == u_release.decimate_phase);
    assert (u_gated.issue_i == u_release.issue_i);
    assert (u_gated.issue_q == u_release.issue_q);
    assert (u_gated.tag_pipe == u_release.tag_pipe);
    assert (u_gated.select_q_pipe == u_release.select_q_pipe);
  end

  // Stages, equal only while they carry a word
  for (genvar pair = 0; pair < HALF; pair++) begin : g_preadd
    always_comb begin
      if (u_gated.tag_pipe[0]) begin
        assert (u_gated.preadd[pair] == u_release.preadd[pair]);
      end
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_level_2
    always_comb begin
      if (u_gated.tag_pipe[1]) begin
        assert (u_gated.g_level[2].g_register.held[index] == u_release.g_level[2].g_register.held[index]);
      end
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_level_4
    always_comb begin
      if (u_gated.tag_pipe[2]) begin
        assert (u_gated.g_level[4].g_register.held[index] == u_release.g_level[4].g_register.held[index]);
      end
    end
  end

endmodule
