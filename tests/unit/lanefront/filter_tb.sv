// ---------------------------------------------------------------------------
// filter_tb.sv : channel filter stimulus bench, checked by run_units.py
// ---------------------------------------------------------------------------
module filter_tb #(
  parameter int CHANNEL_TAPS = 36
);

  localparam int MAX_SAMPLES = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #7.8125 clk = ~clk;

  logic signed [11:0] in_i;
  logic signed [11:0] in_q;
  logic               in_valid;
  logic signed [15:0] out_i;
  logic signed [15:0] out_q;
  logic               out_valid;

  bbrx_channel_filter #(.CHANNEL_TAPS(CHANNEL_TAPS)) dut (
    .test_mode (1'b0),
    .clk       (clk),
    .rst_n     (rst_n),
    .in_i      (in_i),
    .in_q      (in_q),
    .in_valid  (in_valid),
    .out_i     (out_i),
    .out_q     (out_q),
    .out_valid (out_valid)
  );

  logic [23:0] stimulus [MAX_SAMPLES];
  string       stimulus_file;
  int          count;
  int          outputs;
  int          last_output_cycle;
  int          cycle;

  // -------------------------------------------------------------------------
  // Output log and spacing check
  // -------------------------------------------------------------------------
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (out_valid) begin
      $display("OUT %0d %0d", out_i, out_q);
      if (outputs > 0 && cycle - last_output_cycle != 8) begin
        $display("BENCH FAIL output spacing %0d", cycle - last_output_cycle);
      end
      last_output_cycle <= cycle;
      outputs <= outputs + 1;
    end
  end

  initial begin
    cycle = 0;
    outputs = 0;
    last_output_cycle = 0;
    in_valid = 1'b0;
    in_i = '0;
    in_q = '0;
    if (!$value$plusargs("stimulus=%s", stimulus_file)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("count=%d", count)) $fatal(1, "no +count");
    $readmemh(stimulus_file, stimulus);
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_i = stimulus[n][23:12];
      in_q = stimulus[n][11:0];
      @(negedge clk);
      in_valid = 1'b0;
      in_i = 'x;
      in_q = 'x;
      repeat (2) @(negedge clk);
    end
    repeat (16) @(posedge clk);
    $display("DONE %0d", outputs);
    $finish;
  end

endmodule
