// ---------------------------------------------------------------------------
// bbrx_dpsk_demod_miter.sv : DPSK demodulator against release 1.2
// ---------------------------------------------------------------------------
module bbrx_dpsk_demod_miter (
  input  logic        clk,
  input  logic        first,
  input  logic        rst_n,
  input  logic        sync_found,
  input  logic [8:0]  sync_index,
  input  logic        start,
  input  logic        enable,
  input  logic        three_bits,
  input  logic [11:0] freq_offset,
  input  logic        hist_valid,
  input  logic [8:0]  hist_index,
  input  logic        read_grant,
  input  logic        read_valid,
  input  logic [7:0]  read_i,
  input  logic [7:0]  read_q
);

  localparam int STAGES = 6;

  logic       release_request;
  logic [8:0] release_read_index;
  logic       release_sync_done;
  logic       release_sync_error;
  logic       release_symbol_valid;
  logic [2:0] release_symbol_bits;
  logic       gated_request;
  logic [8:0] gated_read_index;
  logic       gated_sync_done;
  logic       gated_sync_error;
  logic       gated_symbol_valid;
  logic [2:0] gated_symbol_bits;

  bbrx_dpsk_demod_r12 u_release (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .sync_found   (sync_found),
    .sync_index   (sync_index),
    .start        (start),
    .enable       (enable),
    .three_bits   (three_bits),
    .freq_offset  (freq_offset),
    .hist_valid   (hist_valid),
    .hist_index   (hist_index),
    .read_request (release_request),
    .read_index   (release_read_index),
    .read_grant   (read_grant),
    .read_valid   (read_valid),
    .read_i       (read_i),
    .read_q       (read_q),
    .sync_done    (release_sync_done),
    .sync_error   (release_sync_error),
    .symbol_valid (release_symbol_valid),
    .symbol_bits  (release_symbol_bits)
  );

  bbrx_dpsk_demod u_gated (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .sync_found   (sync_found),
    .sync_index   (sync_index),
    .start        (start),
    .enable       (enable),
    .three_bits   (three_bits),
    .freq_offset  (freq_offset),
    .hist_valid   (hist_valid),
    .hist_index   (hist_index),
    .read_request (gated_request),
    .read_index   (gated_read_index),
    .read_grant   (read_grant),
    .read_valid   (read_valid),
    .read_i       (read_i),
    .read_q       (read_q),
    .sync_done    (gated_sync_done),
    .sync_error   (gated_sync_error),
    .symbol_valid (gated_symbol_valid),
    .symbol_bits  (gated_symbol_bits)
  );

  // Reset first, from a common power-up value of the unreset registers
  always_comb begin
    if (first) begin
      assume (!rst_n);
      for (int index = 0; index < 3; index++) begin
        assume (u_gated.previous_phase[index] == u_release.previous_phase[index]);
      end
      assume (u_gated.difference == u_release.difference);
      assume (u_gated.difference_candidate == u_release.difference_candidate);
      assume (u_gated.difference_symbol == u_release.difference_symbol);
    end
  end

  // Ports
  always_comb begin
    assert (gated_request == release_request);
    assert (gated_read_index == release_read_index);
    assert (gated_sync_done == release_sync_done);
    assert (gated_sync_error == release_sync_error);
    assert (gated_symbol_valid == release_symbol_valid);
    assert (gated_symbol_bits == release_symbol_bits);
  end

  // Timing, reads and decisions, which load as in release 1.2
  always_comb begin
    assert (u_gated.anchor == u_release.anchor);
    assert (u_gated.running == u_release.running);
    assert (u_gated.symbol_address == u_release.symbol_address);
    assert (u_gated.reads_left == u_release.reads_left);
    assert (u_gated.symbols_read == u_release.symbols_read);
    assert (u_gated.held_offset == u_release.held_offset);
    assert (u_gated.symbols_done == u_release.symbols_done);
    assert (u_gated.candidate == u_release.candidate);
    assert (u_gated.difference == u_release.difference);
    assert (u_gated.difference_candidate == u_release.difference_candidate);
    assert (u_gated.difference_symbol == u_release.difference_symbol);
    assert (u_gated.difference_valid == u_release.difference_valid);
    assert (u_gated.decide == u_release.decide);
    assert (u_gated.chosen == u_release.chosen);
    for (int index = 0; index < 3; index++) begin
      assert (u_gated.previous_phase[index] == u_release.previous_phase[index]);
      assert (u_gated.magnitude_sum[index] == u_release.magnitude_sum[index]);
      assert (u_gated.mismatches[index] == u_release.mismatches[index]);
    end
  end

  // CORDIC stages, equal while they carry a sample
  always_comb begin
    assert (u_gated.u_cordic.valid_pipe == u_release.u_cordic.valid_pipe);
    if (u_gated.u_cordic.valid_pipe[STAGES+1]) begin
      assert (u_gated.u_cordic.phase == u_release.u_cordic.phase);
      assert (u_gated.u_cordic.magnitude == u_release.u_cordic.magnitude);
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
