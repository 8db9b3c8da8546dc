// ---------------------------------------------------------------------------
// gating_formal_top.v : free-running clock around one miter
// ---------------------------------------------------------------------------
// Read with -formal and -D MITER=name. The miter's other inputs are left
// open and made free in every step by the script.

module gating_formal_top;

  reg clk   = 1'b0;
  reg first = 1'b1;

  // One clock edge every step, so that induction never meets a path on
  // which the clock stands still.
  always @($global_clock) begin
    clk   <= !clk;
    first <= 1'b0;
  end

  `MITER u_miter (
    .clk   (clk),
    .first (first)
  );

endmodule
