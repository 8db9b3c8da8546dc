// ---------------------------------------------------------------------------
// bbrx_cordic.sv : pipelined vectoring CORDIC, phase and magnitude
// ---------------------------------------------------------------------------
module bbrx_cordic #(
  parameter int WIDTH = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    clear,
  input  logic                    in_valid,
  input  logic signed [WIDTH-1:0] in_i,
  input  logic signed [WIDTH-1:0] in_q,
  output logic                    out_valid,
  output logic [11:0]             phase,
  output logic [WIDTH:0]          magnitude
);

  // -------------------------------------------------------------------------
  // Sizes
  // -------------------------------------------------------------------------
  // Guard bits carry every input to at least 16 bits, so the truncated
  // shift terms stay below one output unit even for 8-bit samples.
  localparam int GUARD      = (WIDTH < 13) ? 16 - WIDTH : 3;
  localparam int DATA_WIDTH = WIDTH + 2 + GUARD;
  localparam int ITERATIONS = 12;
  localparam int STAGES     = ITERATIONS / 2;

  // atan(2^-k) in units of 2^16 per turn
  localparam logic [15:0] ARCTAN [ITERATIONS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326,
    16'd163,  16'd81,   16'd41,   16'd20,   16'd10,  16'd5
  };

  typedef logic signed [DATA_WIDTH-1:0] data_t;

  // -------------------------------------------------------------------------
  // Pre-rotation into the right half-plane
  // -------------------------------------------------------------------------
  logic  [STAGES+1:0] valid_pipe;
  data_t              x_pipe [STAGES+1];
  data_t              y_pipe [STAGES+1];
  logic  [15:0]       z_pipe [STAGES+1];

  data_t       in_x;
  data_t       in_y;
  data_t       x_first;
  data_t       y_first;
  logic [15:0] z_first;

  assign in_x = data_t'(in_i) <<< GUARD;
  assign in_y = data_t'(in_q) <<< GUARD;

  // Each stage is clocked only in the cycle in which its valid bit moves
  // in, since no reader takes a stage that holds no valid sample.
  logic clk_input;

  bbrx_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_mode),
    .clk_gated   (clk_input)
  );

  // Each stage's registers are its own variables, since an array written
  // under several gated clocks is not mapped to flip-flops as one memory.
  always_ff @(posedge clk_input) begin
    if (in_i < 0) begin
      x_first <= -in_x;
      y_first <= -in_y;
      z_first <= 16'h8000;
    end else begin
      x_first <= in_x;
      y_first <= in_y;
      z_first <= 16'h0000;
    end
  end

  assign x_pipe[0] = x_first;
  assign y_pipe[0] = y_first;
  assign z_pipe[0] = z_first;

  // -------------------------------------------------------------------------
  // Iterations, two per register stage
  // -------------------------------------------------------------------------
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST = 2 * stage;

    data_t       x_mid;
    data_t       y_mid;
    logic [15:0] z_mid;
    data_t       x_next;
    data_t       y_next;
    logic [15:0] z_next;

    always_comb begin
      if (y_pipe[stage] < 0) begin
        x_mid = x_pipe[stage] - (y_pipe[stage] >>> FIRST);
        y_mid = y_pipe[stage] + (x_pipe[stage] >>> FIRST);
        z_mid = z_pipe[stage] - ARCTAN[FIRST];
      end else begin
        x_mid = x_pipe[stage] + (y_pipe[stage] >>> FIRST);
        y_mid = y_pipe[stage] - (x_pipe[stage] >>> FIRST);
        z_mid = z_pipe[stage] + ARCTAN[FIRST];
      end

      if (y_mid < 0) begin
        x_next = x_mid - (y_mid >>> (FIRST + 1));
        y_next = y_mid + (x_mid >>> (FIRST + 1));
        z_next = z_mid - ARCTAN[FIRST+1];
      end else begin
        x_next = x_mid + (y_mid >>> (FIRST + 1));
        y_next = y_mid - (x_mid >>> (FIRST + 1));
        z_next = z_mid + ARCTAN[FIRST+1];
      end
    end

    logic        clk_stage;
    data_t       x_held;
    data_t       y_held;
    logic [15:0] z_held;

    bbrx_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (valid_pipe[stage]),
      .test_enable (test_mode),
      .clk_gated   (clk_stage)
    );

    always_ff @(posedge clk_stage) begin
      x_held <= x_next;
      y_held <= y_next;
      z_held <= z_next;
    end

    assign x_pipe[stage+1] = x_held;
    assign y_pipe[stage+1] = y_held;
    assign z_pipe[stage+1] = z_held;
  end

  // -------------------------------------------------------------------------
  // Output rounding
  // -------------------------------------------------------------------------
  logic [15:0]     z_rounded;
  logic [WIDTH:0]  magnitude_rounded;
  logic [DATA_WIDTH-1:0] x_rounded;

  assign z_rounded = z_pipe[STAGES] + 16'd8;
  assign x_rounded = x_pipe[STAGES] + (DATA_WIDTH'(1) <<< (GUARD - 1));
  assign magnitude_rounded = x_rounded[GUARD +: WIDTH+1];

  logic clk_output;

  bbrx_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid_pipe[STAGES]),
    .test_enable (test_mode),
    .clk_gated   (clk_output)
  );

  always_ff @(posedge clk_output) begin
    phase     <= z_rounded[15:4];
    magnitude <= magnitude_rounded;
  end

  // -------------------------------------------------------------------------
  // Valid pipeline
  // -------------------------------------------------------------------------
  // A clock gate ahead of clk can stop with samples in flight. The user
  // clears them when it starts again, or they would come out as new ones.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else if (clear) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[STAGES+1];

endmodule
