// ---------------------------------------------------------------------------
// bbrx_clock_reset.sv : clock selection, dividers and reset synchronizers
// ---------------------------------------------------------------------------
module bbrx_clock_reset (
  input  logic       clk_rf,
  input  logic       clk_lc,
  input  logic       scan_clk,
  input  logic       rst_rf_n,
  input  logic       rst_lc_n,
  input  logic       adc_strobe,
  input  logic       test_mode,

  output logic       clk_rf_root,
  output logic       clk_lc_root,
  output logic       clk_adc,
  output logic [3:0] clk_lane,
  output logic [2:0] frame_cycle,

  output logic       rst_rf_sync_n,
  output logic       rst_lc_sync_n,
  output logic       link_clear_rf,
  output logic       family_clear_lc
);

  // =========================================================================
  // Clock selection
  // =========================================================================

  bbrx_clock_mux u_rf_mux (
    .clk_func    (clk_rf),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_rf_root)
  );

  bbrx_clock_mux u_lc_mux (
    .clk_func    (clk_lc),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_lc_root)
  );

  // =========================================================================
  // Reset synchronizers
  // =========================================================================

  bbrx_reset_sync u_rf_reset (
    .clk       (clk_rf_root),
    .rst_in_n  (rst_rf_n),
    .test_mode (test_mode),
    .rst_out_n (rst_rf_sync_n)
  );

  bbrx_reset_sync u_lc_reset (
    .clk       (clk_lc_root),
    .rst_in_n  (rst_lc_n),
    .test_mode (test_mode),
    .rst_out_n (rst_lc_sync_n)
  );

  // Each reset reaches the handshake state of the other domain as a
  // synchronous clear on that domain's free-running root.
  bbrx_reset_clear u_link_clear (
    .clk       (clk_rf_root),
    .rst_in_n  (rst_lc_n),
    .clear     (link_clear_rf)
  );

  bbrx_reset_clear u_family_clear (
    .clk       (clk_lc_root),
    .rst_in_n  (rst_rf_n),
    .clear     (family_clear_lc)
  );

  // =========================================================================
  // Phase counter
  // =========================================================================
  // The counter, the strobe register and the gate enables have no reset.
  // They must keep the dividers running through a reset, and the strobe must
  // be sampled while the family is held in reset.
  logic       strobe_reg;
  logic [2:0] frame_next;
  logic       adc_enable;

  always_ff @(posedge clk_rf_root) begin
    strobe_reg <= adc_strobe;
  end

  // strobe at edge L, registered at L+1, loaded at L+2, clk_adc rises at L+4
  always_comb begin
    if (!rst_rf_sync_n && strobe_reg) begin
      frame_next = 3'd2;
    end else begin
      frame_next = frame_cycle + 3'd1;
    end
  end

  always_ff @(posedge clk_rf_root) begin
    frame_cycle <= frame_next;
  end

  // =========================================================================
  // Dividers
  // =========================================================================
  // Each enable is a flop that holds its value through the clk_rf cycle
  // before the edge that it lets through. frame_cycle[0] already is one.
  always_ff @(posedge clk_rf_root) begin
    adc_enable <= (frame_next[1:0] == 2'd3);
  end

  bbrx_clock_gate u_adc_gate (
    .clk         (clk_rf_root),
    .enable      (adc_enable),
    .test_enable (test_mode),
    .clk_gated   (clk_adc)
  );

  bbrx_clock_gate u_lane_gate0 (
    .clk         (clk_rf_root),
    .enable      (frame_cycle[0]),
    .test_enable (test_mode),
    .clk_gated   (clk_lane[0])
  );

  bbrx_clock_gate u_lane_gate1 (
    .clk         (clk_rf_root),
    .enable      (frame_cycle[0]),
    .test_enable (test_mode),
    .clk_gated   (clk_lane[1])
  );

  bbrx_clock_gate u_lane_gate2 (
    .clk         (clk_rf_root),
    .enable      (frame_cycle[0]),
    .test_enable (test_mode),
    .clk_gated   (clk_lane[2])
  );

  bbrx_clock_gate u_lane_gate3 (
    .clk         (clk_rf_root),
    .enable      (frame_cycle[0]),
    .test_enable (test_mode),
    .clk_gated   (clk_lane[3])
  );

endmodule
