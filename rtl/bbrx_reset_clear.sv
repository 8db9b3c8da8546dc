// ---------------------------------------------------------------------------
// bbrx_reset_clear.sv : other domain's reset as a synchronous clear
// ---------------------------------------------------------------------------
module bbrx_reset_clear (
  input  logic clk,
  input  logic rst_in_n,
  output logic clear
);

  logic stage1;
  logic stage2;

  // Assertion and release both pass the two stages, so the clear never
  // lands inside a setup window of this domain. There is no test bypass,
  // because the clear reaches only data inputs, which scan_en overrides in
  // shift, and the raw port must reach nothing but the first stage.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign clear = ~stage2;

endmodule
