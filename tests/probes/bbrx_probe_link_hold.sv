// ---------------------------------------------------------------------------
// bbrx_probe_link_hold.sv : shadow LINK holding register of mutant 96
// ---------------------------------------------------------------------------
module bbrx_probe_link_hold (
  input  logic        clk_lc,
  input  logic        clk_lane,
  input  logic [24:0] word_link,
  input  logic [24:0] hold_link,
  input  logic        load
);

  // Mutant register, loaded in every clk_lc cycle
  logic [24:0] shadow_link;

  always_ff @(posedge clk_lc) begin
    shadow_link <= word_link;
  end

  // Set loads on the lane side
  int loads = 0;
  int loads_different = 0;

  always_ff @(posedge clk_lane) begin
    if (load) begin
      loads++;
      if (shadow_link !== hold_link) begin
        loads_different++;
      end
    end
  end

  final begin
    $display("PROBE 96 loads %0d", loads);
    $display("PROBE 96 loads_different %0d", loads_different);
  end

endmodule
