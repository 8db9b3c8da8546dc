// ---------------------------------------------------------------------------
// tb_crossbar.sv : crossbar latency and slot bench, every setting
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module tb_crossbar;

  logic             clk_rf = 1'b0;
  logic             rst_n = 1'b0;
  logic [2:0]       frame_cycle = 3'd0;
  logic [1:0]       in_context = '0;
  logic [11:0]      in_i = '0;
  logic [11:0]      in_q = '0;
  logic             in_valid = 1'b0;
  logic [5:0]       in_gain = '0;
  logic [3:0][1:0]  xbar_entry;
  logic [3:0][11:0] smp_i;
  logic [3:0][11:0] smp_q;
  logic [3:0]       smp_valid;
  logic [3:0][5:0]  smp_gain;

  bbrx_crossbar dut (
    .clk_rf      (clk_rf),
    .rst_n       (rst_n),
    .frame_cycle (frame_cycle),
    .in_context  (in_context),
    .in_i        (in_i),
    .in_q        (in_q),
    .in_valid    (in_valid),
    .in_gain     (in_gain),
    .xbar_entry  (xbar_entry),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_valid   (smp_valid),
    .smp_gain    (smp_gain)
  );

  always #3.90625 clk_rf = ~clk_rf;

  // ==========================================================================
  // Channelizer output register
  // ==========================================================================

  // Context c is loaded at the edge after which frame_cycle is 2c+1. The
  // history keeps what the register held after each edge.
  int          edge_count = 0;
  logic [32:0] history [0:65535];

  always @(posedge clk_rf) begin
    logic [1:0]  context_next;
    logic [11:0] value_i;
    logic [11:0] value_q;
    logic [5:0]  value_gain;
    frame_cycle <= frame_cycle + 3'd1;
    edge_count <= edge_count + 1;
    context_next = frame_cycle[2:1];
    value_i = 12'($urandom);
    value_q = 12'($urandom);
    value_gain = 6'($urandom);
    in_i <= value_i;
    in_q <= value_q;
    in_gain <= value_gain;
    in_context <= context_next;
    in_valid <= !frame_cycle[0];
    history[edge_count + 1] <= {value_gain, !frame_cycle[0], context_next, value_i, value_q};
  end

  // ==========================================================================
  // Lane input registers and checks
  // ==========================================================================

  // A lane captures at the clk_lane edges, after which frame_cycle is even.
  int latency = 3;
  int checked = 0;
  int errors = 0;
  int settle_edge = 0;
  int window_count [0:3];

  // Counting starts right after a frame check, so the first window is whole.
  always @(posedge clk_rf) begin
    if (rst_n && edge_count > 18) begin
      if (frame_cycle == 3'd2) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (window_count[lane] != 1) begin
            $error("lane %0d took %0d samples in one frame", lane, window_count[lane]);
            errors++;
          end
          window_count[lane] = 0;
        end
      end
      if (frame_cycle[0]) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (smp_valid[lane]) begin
            logic [32:0] expected;
            expected = history[edge_count + 1 - latency];
            window_count[lane]++;
            if (!expected[26] || smp_i[lane] != expected[23:12] || smp_q[lane] != expected[11:0]
                || smp_gain[lane] != expected[32:27]) begin
              $error("lane %0d captured a sample that left the channelizer %0d edges before", lane, latency);
              errors++;
            end
            if (edge_count > settle_edge && expected[25:24] != xbar_entry[lane]) begin
              $error("lane %0d captured context %0d with entry %0d", lane, expected[25:24], xbar_entry[lane]);
              errors++;
            end
            checked++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Settings
  // ==========================================================================

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      window_count[lane] = 0;
    end
    if ($test$plusargs("break_latency")) begin
      latency = 2;
    end
    xbar_entry = {2'd3, 2'd2, 2'd1, 2'd0};
    repeat (5) @(posedge clk_rf);
    rst_n <= 1'b1;
    for (int setting = 0; setting < 256; setting++) begin
      repeat ($urandom_range(0, 7)) @(posedge clk_rf);
      xbar_entry = 8'(setting);
      settle_edge = edge_count + 12;
      repeat (24) @(posedge clk_rf);
    end
    $display("256 settings, %0d lane samples checked, %0d errors", checked, errors);
    if (errors == 0 && checked > 256 * 4) begin
      $display("CROSSBAR PASS");
    end else begin
      $display("CROSSBAR FAIL");
    end
    $finish;
  end

endmodule
