// ---------------------------------------------------------------------------
// bbrx_probe_even_sample.sv : shadow even-sample registers of mutants 7, 100
// ---------------------------------------------------------------------------
module bbrx_probe_even_sample (
  input  logic        clk_rf,
  input  logic        rst_n,
  input  logic [2:0]  frame_cycle,
  input  logic [11:0] adc_sample_i,
  input  logic [11:0] adc_sample_q,
  input  logic [11:0] even_i,
  input  logic [11:0] even_q,
  input  logic        out_valid
);

  // An even sample reaches the half-band output only at the centre tap, two
  // pair loads after its own. Outputs are counted for six loads, to leave a
  // margin for the pipeline.
  localparam int PAIR_REACH = 6;

  // With +probe_perturb the I shadow takes the odd sample at frame cycle 5,
  // which must show as a difference that reaches an output.
  logic [2:0] shadow_cycle_i;

  initial begin
    shadow_cycle_i = $test$plusargs("probe_perturb") ? 3'd5 : 3'd2;
  end

  // Mutant 7 loads I at frame cycle 2, mutant 100 loads Q at every cycle but 0
  logic [11:0] shadow_i;
  logic [11:0] shadow_q;

  always_ff @(posedge clk_rf) begin
    if (frame_cycle == shadow_cycle_i) begin
      shadow_i <= adc_sample_i;
    end
    if (frame_cycle != 3'd0) begin
      shadow_q <= adc_sample_q;
    end
  end

  // Pair loads at frame cycle 4, the only reader of the even registers.
  // In rst_rf_n the frame realigns to each strobe and may skip cycle 0.
  int pair_loads = 0;
  int different_i = 0;
  int different_q = 0;
  int in_reset_i = 0;
  int in_reset_q = 0;
  int since_i = 1000000;
  int since_q = 1000000;
  int reached_i = 0;
  int reached_q = 0;
  bit waiting_i = 0;
  bit waiting_q = 0;
  int fewest_i = -1;
  int fewest_q = -1;

  always_ff @(posedge clk_rf) begin
    if (frame_cycle == 3'd4) begin
      pair_loads++;
      if (shadow_i !== even_i) begin
        different_i++;
        in_reset_i += !rst_n;
        since_i = 0;
        waiting_i = 1;
      end else begin
        since_i++;
      end
      if (shadow_q !== even_q) begin
        different_q++;
        in_reset_q += !rst_n;
        since_q = 0;
        waiting_q = 1;
      end else begin
        since_q++;
      end
    end
    if (out_valid) begin
      reached_i += since_i <= PAIR_REACH;
      reached_q += since_q <= PAIR_REACH;
      if (waiting_i && (fewest_i < 0 || since_i < fewest_i)) begin
        fewest_i = since_i;
      end
      if (waiting_q && (fewest_q < 0 || since_q < fewest_q)) begin
        fewest_q = since_q;
      end
      waiting_i = 0;
      waiting_q = 0;
    end
  end

  final begin
    $display("PROBE 7 pair_loads %0d", pair_loads);
    $display("PROBE 7 pair_loads_different %0d", different_i);
    $display("PROBE 7 different_in_reset %0d", in_reset_i);
    $display("PROBE 7 outputs_reached %0d", reached_i);
    $display("PROBE 7 fewest_loads_to_output %0d", fewest_i);
    $display("PROBE 100 pair_loads %0d", pair_loads);
    $display("PROBE 100 pair_loads_different %0d", different_q);
    $display("PROBE 100 different_in_reset %0d", in_reset_q);
    $display("PROBE 100 outputs_reached %0d", reached_q);
    $display("PROBE 100 fewest_loads_to_output %0d", fewest_q);
  end

endmodule
