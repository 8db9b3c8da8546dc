// ---------------------------------------------------------------------------
// bbrx_crossbar_port.sv : crossbar output register of one lane
// ---------------------------------------------------------------------------
module bbrx_crossbar_port (
  input  logic        clk_rf,
  input  logic        rst_n,

  input  logic        slot_edge,
  input  logic        frame_start,
  input  logic [1:0]  bus_context,
  input  logic [11:0] bus_i,
  input  logic [11:0] bus_q,
  input  logic [5:0]  bus_gain,
  input  logic        bus_valid,
  input  logic [1:0]  entry,

  output logic [11:0] smp_i,
  output logic [11:0] smp_q,
  output logic        smp_valid,
  output logic [5:0]  smp_gain
);

  // The entry is sampled once per frame, at the same edge as the context 3
  // slot, so a change never gives the lane two samples or none in one frame.
  logic [1:0] frame_entry;
  logic       take;

  always_ff @(posedge clk_rf or negedge rst_n) begin
    if (!rst_n) begin
      frame_entry <= '0;
    end else if (frame_start) begin
      frame_entry <= entry;
    end
  end

  assign take = bus_valid && bus_context == frame_entry;

  always_ff @(posedge clk_rf or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
    end else if (slot_edge) begin
      smp_valid <= take;
    end
  end

  always_ff @(posedge clk_rf) begin
    if (slot_edge && take) begin
      smp_i    <= bus_i;
      smp_q    <= bus_q;
      smp_gain <= bus_gain;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The port changes only at slot edges, so every sample and its valid are
  // held for two clk_rf cycles.
  held_between_slots: assert property (
    @(posedge clk_rf) disable iff (!rst_n)
    !slot_edge |=> $stable(smp_valid) && $stable(smp_i) && $stable(smp_q) && $stable(smp_gain)
  );

endmodule
