// ---------------------------------------------------------------------------
// bbrx_handshake_source.sv : sending half of a four-phase crossing
// ---------------------------------------------------------------------------
module bbrx_handshake_source #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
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

  logic sent;

  assign busy = sent | request | acknowledge_sync;

  // -------------------------------------------------------------------------
  // Request
  // -------------------------------------------------------------------------
  // A send while busy is ignored, so the caller must wait for busy to fall.
  // Request rises one cycle after the held word is written, so a reset that
  // meets the send edge reaches every register here before request could
  // rise, and a word written under it is never offered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent    <= 1'b0;
      request <= 1'b0;
    end else if (clear) begin
      sent    <= 1'b0;
      request <= 1'b0;
    end else begin
      sent <= send & ~busy;
      if (sent) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Held word
  // -------------------------------------------------------------------------
  // No reset: the word must stay unchanged when a reset of this side meets
  // a sink that is already loading it.
  always_ff @(posedge clk) begin
    if (send && !busy) begin
      held_data <= send_data;
    end
  end

endmodule
