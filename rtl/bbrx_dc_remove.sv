// ---------------------------------------------------------------------------
// bbrx_dc_remove.sv : leaky-integrator DC removal per rail
// ---------------------------------------------------------------------------
module bbrx_dc_remove (
  input  logic        clk_adc,
  input  logic        rst_n,

  input  logic [3:0]  dc_shift,
  input  logic [9:0]  sample_i,
  input  logic [9:0]  sample_q,

  input  logic [5:0]  in_gain,

  output logic [11:0] out_i,
  output logic [11:0] out_q,
  output logic [5:0]  out_gain
);

  // The setting arrives from a clk_rf register and is copied on clk_adc, so
  // that the estimate update is not timed from a clk_rf edge one period away.
  logic [3:0] shift;

  always_ff @(posedge clk_adc) begin
    shift <= dc_shift;
  end

  bbrx_dc_remove_rail u_rail_i (
    .clk_adc  (clk_adc),
    .rst_n    (rst_n),
    .dc_shift (shift),
    .sample   (sample_i),
    .out      (out_i)
  );

  bbrx_dc_remove_rail u_rail_q (
    .clk_adc  (clk_adc),
    .rst_n    (rst_n),
    .dc_shift (shift),
    .sample   (sample_q),
    .out      (out_q)
  );

  always_ff @(posedge clk_adc) begin
    out_gain <= in_gain;
  end

endmodule
