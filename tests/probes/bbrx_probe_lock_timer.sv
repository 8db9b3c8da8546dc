// ---------------------------------------------------------------------------
// bbrx_probe_lock_timer.sv : correlator lock timer range for mutant 106
// ---------------------------------------------------------------------------
module bbrx_probe_lock_timer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       finalize,
  input  logic       searching,
  input  logic [6:0] lock_timer
);

  // The mutant holds bit 3 of the next value at 0, so it matches the RTL
  // for as long as the timer stays below 8.
  int detections = 0;
  int largest = 0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (finalize && searching) begin
        detections++;
      end
      if (int'(lock_timer) > largest) begin
        largest = int'(lock_timer);
      end
    end
  end

  final begin
    $display("PROBE 106 detections %0d", detections);
    $display("PROBE 106 largest_timer %0d", largest);
  end

endmodule
