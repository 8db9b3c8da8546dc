// ---------------------------------------------------------------------------
// bbrx_handshake_sink.sv : receiving half of a four-phase crossing
// ---------------------------------------------------------------------------
module bbrx_handshake_sink #(
  parameter int               WIDTH       = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             data_rst_n,
  input  logic             request,
  output logic             acknowledge,
  input  logic [WIDTH-1:0] held_data,
  output logic             load,
  output logic [WIDTH-1:0] data_out
);

  logic request_sync;

  bbrx_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (clear),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign load = request_sync & ~acknowledge;

  // -------------------------------------------------------------------------
  // Acknowledge
  // -------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (clear) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // -------------------------------------------------------------------------
  // Word in force
  // -------------------------------------------------------------------------
  // Only the own-domain reset clears this register. The other domain's
  // clear cancels the handshake but leaves the word in force.
  always_ff @(posedge clk or negedge data_rst_n) begin
    if (!data_rst_n) begin
      data_out <= RESET_VALUE;
    end else if (load) begin
      data_out <= held_data;
    end
  end

endmodule
