// ---------------------------------------------------------------------------
// bbrx_adjacent_words.sv : prints every word taken from lc_out
// ---------------------------------------------------------------------------
// The bench names only the first differing word of a wrong record, so the
// runner counts the wrong payload bits from these lines.
module bbrx_adjacent_words (
  input logic        clk_lc,
  input logic [31:0] lc_out_data,
  input logic        lc_out_valid,
  input logic        lc_out_ready
);

  always @(posedge clk_lc) begin
    if (lc_out_valid === 1'b1 && lc_out_ready === 1'b1)
      $display("lc_out word %h", lc_out_data);
  end

endmodule

bind bbrx_top bbrx_adjacent_words u_adjacent_words (
  .clk_lc       (clk_lc),
  .lc_out_data  (lc_out_data),
  .lc_out_valid (lc_out_valid),
  .lc_out_ready (lc_out_ready)
);
