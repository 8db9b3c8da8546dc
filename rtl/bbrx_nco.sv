// ---------------------------------------------------------------------------
// bbrx_nco.sv : four-context phase accumulator ring
// ---------------------------------------------------------------------------
module bbrx_nco (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic [2:0]       frame_cycle,
  input  logic [3:0][23:0] tuning_word,

  output logic [11:0]      phase
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Context c owns frame cycles 2c+4 and 2c+5 (mod 8). In the first it shows
  // the phase of its even sample and forms phase + word, in the second it
  // shows that sum and writes phase + 2 words back into the ring.
  logic [1:0]  context_index;
  logic        second_half;
  logic [23:0] word;

  assign context_index = {~frame_cycle[2], frame_cycle[1]};
  assign second_half   = frame_cycle[0];
  assign word          = tuning_word[context_index];

  // ==========================================================================
  // Accumulator ring
  // ==========================================================================

  logic [3:0][23:0] ring;
  logic [23:0]      odd_phase;
  logic [23:0]      sum;

  assign sum = (second_half ? odd_phase : ring[0]) + word;

  // The ring's gate is also open during reset, so that the ring is cleared
  // where a simulation from a random start sees no reset edge.
  logic clk_ring;
  logic clk_odd;

  bbrx_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (second_half | ~rst_n),
    .test_enable (test_mode),
    .clk_gated   (clk_ring)
  );

  bbrx_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (~second_half),
    .test_enable (test_mode),
    .clk_gated   (clk_odd)
  );

  always_ff @(posedge clk_ring or negedge rst_n) begin
    if (!rst_n) begin
      ring <= '0;
    end else if (second_half) begin
      ring <= {sum, ring[3:1]};
    end
  end

  // The odd phase is loaded through reset as well, so a context whose pair
  // straddles the release still writes back phase + 2 words.
  always_ff @(posedge clk_odd) begin
    if (!second_half) begin
      odd_phase <= sum;
    end
  end

  // ==========================================================================
  // Phase output
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (second_half) begin
      phase <= ring[1][23:12];
    end else begin
      phase <= sum[23:12];
    end
  end

endmodule
