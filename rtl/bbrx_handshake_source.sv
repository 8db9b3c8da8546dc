// ---------------------------------------------------------------------------
// bbrx_handshake_source.sv : sending half of a four-phase crossing
// ---------------------------------------------------------------------------
module bbrx_handshake_source #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             load,
  input  logic             send,
  input  logic [WIDTH-1:0] send_data,
  output logic             busy,
  output logic             request,
  input  logic             acknowledge,
  output logic [WIDTH-1:0] held_data
);

  logic acknowledge_sync;

  bbrx_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  logic waiting;

  assign busy    = request | acknowledge_sync;
  assign waiting = request & ~acknowledge_sync;

  // -------------------------------------------------------------------------
  // Request
  // -------------------------------------------------------------------------
  // A send while busy is ignored, so the caller must wait for busy to fall.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (clear) begin
      request <= 1'b0;
    end else if (send && !busy) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Held word
  // -------------------------------------------------------------------------
  // The caller loads the word at least one cycle before it sends, so that a
  // reset that meets the load edge reaches every register here before
  // request could rise. A load is ignored while the sink may be loading.
  // No reset: the word must stay unchanged when a reset of this side meets
  // a sink that is already loading it.
  always_ff @(posedge clk) begin
    if (load && !waiting) begin
      held_data <= send_data;
    end
  end

  // Simulation check of the caller's order
  logic loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (load && !waiting) begin
      loaded <= 1'b1;
    end else if (send && !busy) begin
      loaded <= 1'b0;
    end
  end

  property load_before_send;
    @(posedge clk) disable iff (!rst_n || clear)
      send && !busy |-> loaded && !load;
  endproperty
  assert property (load_before_send) else $error("send without an earlier load");

endmodule
