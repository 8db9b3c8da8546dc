// ---------------------------------------------------------------------------
// bbrx_reset_clear.sv : other domain's reset as a synchronous clear
// ---------------------------------------------------------------------------
module bbrx_reset_clear (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic clear
);

  logic stage1;
  logic stage2;

  // Assertion and release both pass the two stages, so the clear never
  // lands inside a setup window of this domain. No reset of its own.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign clear = test_mode ? ~rst_in_n : ~stage2;

endmodule
