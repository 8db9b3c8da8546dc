// ---------------------------------------------------------------------------
// bbrx_crossbar.sv : 4x4 lane crossbar, two register stages
// ---------------------------------------------------------------------------
module bbrx_crossbar (
  input  logic             clk_rf,
  input  logic             rst_n,

  input  logic [2:0]       frame_cycle,
  input  logic [1:0]       in_context,
  input  logic [11:0]      in_i,
  input  logic [11:0]      in_q,
  input  logic             in_valid,
  input  logic [5:0]       in_gain,
  input  logic [3:0][1:0]  xbar_entry,

  output logic [3:0][11:0] smp_i,
  output logic [3:0][11:0] smp_q,
  output logic [3:0]       smp_valid,
  output logic [3:0][5:0]  smp_gain
);

  // ==========================================================================
  // Stage 1: common bus
  // ==========================================================================

  logic [1:0]  bus_context;
  logic        bus_valid;
  logic [11:0] bus_i;
  logic [11:0] bus_q;
  logic [5:0]  bus_gain;

  always_ff @(posedge clk_rf or negedge rst_n) begin
    if (!rst_n) begin
      bus_context <= '0;
      bus_valid   <= 1'b0;
    end else begin
      bus_context <= in_context;
      bus_valid   <= in_valid;
    end
  end

  always_ff @(posedge clk_rf) begin
    bus_i    <= in_i;
    bus_q    <= in_q;
    bus_gain <= in_gain;
  end

  // ==========================================================================
  // Stage 2: one register per lane
  // ==========================================================================

  // A slot reaches stage 1 in an even frame cycle. Stage 2 updates only at
  // the edges that end those cycles, so a sample and its valid are held for
  // two clk_rf cycles and seen at exactly one clk_lane edge.
  logic slot_edge;
  logic frame_start;

  assign slot_edge   = !frame_cycle[0];
  assign frame_start = frame_cycle == 3'd0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    bbrx_crossbar_port u_port (
      .clk_rf      (clk_rf),
      .rst_n       (rst_n),
      .slot_edge   (slot_edge),
      .frame_start (frame_start),
      .bus_context (bus_context),
      .bus_i       (bus_i),
      .bus_q       (bus_q),
      .bus_gain    (bus_gain),
      .bus_valid   (bus_valid),
      .entry       (xbar_entry[lane]),
      .smp_i       (smp_i[lane]),
      .smp_q       (smp_q[lane]),
      .smp_valid   (smp_valid[lane]),
      .smp_gain    (smp_gain[lane])
    );
  end

endmodule
