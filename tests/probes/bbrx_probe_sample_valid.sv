// ---------------------------------------------------------------------------
// bbrx_probe_sample_valid.sv : lane sample valid through reset, mutant 14
// ---------------------------------------------------------------------------
module bbrx_probe_sample_valid (
  input  logic [3:0] clk_lane,
  input  logic [3:0] rst_lane_n,
  input  logic [3:0] smp_valid
);

  // Without its reset, sample_valid takes smp_valid at every clk_lane edge
  // of the reset as well, so the mutant shows only if smp_valid is high at
  // such an edge, or at the last one before the release.
  int reset_edges = 0;
  int valid_in_reset = 0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge clk_lane[lane]) begin
      if (!rst_lane_n[lane]) begin
        reset_edges++;
        if (smp_valid[lane]) begin
          valid_in_reset++;
        end
      end
    end
  end

  final begin
    $display("PROBE 14 reset_edges %0d", reset_edges);
    $display("PROBE 14 valid_in_reset %0d", valid_in_reset);
  end

endmodule
