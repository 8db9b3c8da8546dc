// ---------------------------------------------------------------------------
// bbrx_channel_filter.sv : decimating complex channel FIR, 16 to 8 MS/s
// ---------------------------------------------------------------------------
module bbrx_channel_filter #(
  parameter int CHANNEL_TAPS = 36
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic signed [11:0] in_i,
  input  logic signed [11:0] in_q,
  input  logic               in_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               out_valid
);

  import bbrx_channel_coefficients::*;

  // -------------------------------------------------------------------------
  // Sizes
  // -------------------------------------------------------------------------
  localparam int HALF       = CHANNEL_TAPS / 2;
  localparam int TREE_SIZE  = 32;
  localparam int LEVELS     = 5;
  localparam int SUM_WIDTH  = 27;
  localparam int OUT_SHIFT  = 10;

  typedef logic signed [SUM_WIDTH-1:0] sum_t;

  // -------------------------------------------------------------------------
  // Delay lines and decimation phase
  // -------------------------------------------------------------------------
  logic signed [11:0] line_i [CHANNEL_TAPS];
  logic signed [11:0] line_q [CHANNEL_TAPS];
  logic               decimate_phase;
  logic               issue_i;
  logic               issue_q;
  logic               clk_line;

  // The gate is also open during reset, so that the lines are cleared where
  // a simulation from a random start sees no reset edge.
  bbrx_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (test_mode),
    .clk_gated   (clk_line)
  );

  // The delay lines are reset so that the first outputs, and the gain loop
  // that measures them, hold no unknown value in four-state simulation.
  always_ff @(posedge clk_line or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < CHANNEL_TAPS; tap++) begin
        line_i[tap] <= '0;
        line_q[tap] <= '0;
      end
    end else if (in_valid) begin
      line_i[0] <= in_i;
      line_q[0] <= in_q;
      for (int tap = 1; tap < CHANNEL_TAPS; tap++) begin
        line_i[tap] <= line_i[tap-1];
        line_q[tap] <= line_q[tap-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decimate_phase <= 1'b0;
      issue_i        <= 1'b0;
      issue_q        <= 1'b0;
    end else begin
      if (in_valid) begin
        decimate_phase <= ~decimate_phase;
      end
      issue_i <= in_valid & decimate_phase;
      issue_q <= issue_i;
    end
  end

  // -------------------------------------------------------------------------
  // Symmetric pre-add, I then Q
  // -------------------------------------------------------------------------
  // Each pipeline stage is clocked only in the cycles that carry an I or a
  // Q word through it, which tag_pipe marks. The stages' contents in the
  // other cycles were never read.
  logic [2:0]         tag_pipe;
  logic [2:0]         select_q_pipe;
  logic signed [12:0] preadd [HALF];
  logic               clk_preadd;

  bbrx_clock_gate u_preadd_gate (
    .clk         (clk),
    .enable      (issue_i | issue_q),
    .test_enable (test_mode),
    .clk_gated   (clk_preadd)
  );

  always_ff @(posedge clk_preadd) begin
    for (int pair = 0; pair < HALF; pair++) begin
      if (issue_q) begin
        preadd[pair] <= 13'(line_q[pair]) + 13'(line_q[CHANNEL_TAPS-1-pair]);
      end else begin
        preadd[pair] <= 13'(line_i[pair]) + 13'(line_i[CHANNEL_TAPS-1-pair]);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Constant multiply and adder tree
  // -------------------------------------------------------------------------
  // The tree is always 32 wide so that the latency does not depend on the
  // tap count. Synthesis removes the adders and registers of the unused
  // zero inputs.
  sum_t level [LEVELS+1][TREE_SIZE];

  for (genvar pair = 0; pair < TREE_SIZE; pair++) begin : g_product
    if (pair < HALF) begin : g_used
      localparam logic signed [COEFF_BITS-1:0] COEFF = coefficient(CHANNEL_TAPS, pair);
      assign level[0][pair] = sum_t'(preadd[pair]) * sum_t'(COEFF);
    end else begin : g_unused
      assign level[0][pair] = '0;
    end
  end

  for (genvar depth = 1; depth <= LEVELS; depth++) begin : g_level
    localparam int WIDTH = TREE_SIZE >> depth;

    sum_t node [WIDTH];

    for (genvar index = 0; index < WIDTH; index++) begin : g_node
      assign node[index] = level[depth-1][2*index] + level[depth-1][2*index+1];
    end

    // registers after the second and the fourth level
    if (depth == 2 || depth == 4) begin : g_register
      sum_t held [WIDTH];
      logic clk_held;

      bbrx_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (tag_pipe[depth/2-1]),
        .test_enable (test_mode),
        .clk_gated   (clk_held)
      );

      always_ff @(posedge clk_held) begin
        for (int index = 0; index < WIDTH; index++) begin
          held[index] <= node[index];
        end
      end

      for (genvar index = 0; index < WIDTH; index++) begin : g_wire
        assign level[depth][index] = held[index];
      end
    end else begin : g_through
      for (genvar index = 0; index < WIDTH; index++) begin : g_wire
        assign level[depth][index] = node[index];
      end
    end

    for (genvar index = WIDTH; index < TREE_SIZE; index++) begin : g_pad
      assign level[depth][index] = '0;
    end
  end

  // -------------------------------------------------------------------------
  // Rounding, saturation and output
  // -------------------------------------------------------------------------
  sum_t               rounded;
  logic signed [15:0] saturated;
  logic               clk_output;

  assign rounded = (level[LEVELS][0] + sum_t'(1 <<< (OUT_SHIFT - 1))) >>> OUT_SHIFT;

  always_comb begin
    if (rounded > sum_t'(32767)) begin
      saturated = 16'sh7fff;
    end else if (rounded < -sum_t'(32768)) begin
      saturated = 16'sh8000;
    end else begin
      saturated = rounded[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_pipe      <= '0;
      select_q_pipe <= '0;
      out_valid     <= 1'b0;
    end else begin
      tag_pipe      <= {tag_pipe[1:0], issue_i | issue_q};
      select_q_pipe <= {select_q_pipe[1:0], issue_q};
      out_valid     <= tag_pipe[2] & select_q_pipe[2];
    end
  end

  bbrx_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (tag_pipe[2]),
    .test_enable (test_mode),
    .clk_gated   (clk_output)
  );

  always_ff @(posedge clk_output) begin
    if (tag_pipe[2] & ~select_q_pipe[2]) begin
      out_i <= saturated;
    end
    if (tag_pipe[2] & select_q_pipe[2]) begin
      out_q <= saturated;
    end
  end

endmodule
