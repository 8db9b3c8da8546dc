// ---------------------------------------------------------------------------
// clock_reset_tb.sv : divider alignment to the strobe and reset copies
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module clock_reset_tb;

  logic clk_rf     = 1'b0;
  logic clk_lc     = 1'b0;
  logic scan_clk   = 1'b0;
  logic rst_rf_n   = 1'b1;
  logic rst_lc_n   = 1'b1;
  logic adc_strobe = 1'b0;
  logic test_mode  = 1'b0;

  always #3.90625 clk_rf   = ~clk_rf;
  always #10.4165 clk_lc   = ~clk_lc;
  always #20      scan_clk = ~scan_clk;

  // -------------------------------------------------------------------------
  // Device
  // -------------------------------------------------------------------------
  logic       clk_rf_root;
  logic       clk_lc_root;
  logic       clk_adc;
  logic [3:0] clk_lane;
  logic [2:0] frame_cycle;
  logic       rst_rf_sync_n;
  logic       rst_lc_sync_n;
  logic       link_clear_rf;
  logic       family_clear_lc;

  bbrx_clock_reset u_dut (
    .clk_rf          (clk_rf),
    .clk_lc          (clk_lc),
    .scan_clk        (scan_clk),
    .rst_rf_n        (rst_rf_n),
    .rst_lc_n        (rst_lc_n),
    .adc_strobe      (adc_strobe),
    .test_mode       (test_mode),
    .clk_rf_root     (clk_rf_root),
    .clk_lc_root     (clk_lc_root),
    .clk_adc         (clk_adc),
    .clk_lane        (clk_lane),
    .frame_cycle     (frame_cycle),
    .rst_rf_sync_n   (rst_rf_sync_n),
    .rst_lc_sync_n   (rst_lc_sync_n),
    .link_clear_rf   (link_clear_rf),
    .family_clear_lc (family_clear_lc)
  );

  // -------------------------------------------------------------------------
  // Radio model
  // -------------------------------------------------------------------------
  // The radio launches a word and raises the strobe at every fourth clk_rf
  // edge, counted from radio_phase.
  int          edge_count  = 0;
  int          radio_phase = 1;
  logic [9:0]  adc_word    = '0;
  logic [9:0]  launched [int];

  always @(posedge clk_rf) begin
    edge_count <= edge_count + 1;
    if (((edge_count - radio_phase) % 4) == 0) begin
      adc_strobe <= 1'b1;
      adc_word   <= adc_word + 10'd1;
      launched[edge_count] = adc_word + 10'd1;
    end else begin
      adc_strobe <= 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------
  // A register on clk_adc must capture the word launched one clk_adc period
  // earlier, and a register on clk_lane must see frame_cycle odd.
  logic [9:0] captured;
  logic [2:0] frame_at_adc;
  logic [2:0] frame_at_lane [4];
  int         adc_edges   = 0;
  int         lane_edges  = 0;
  int         errors      = 0;
  logic       checking    = 1'b0;

  always @(posedge clk_adc) begin
    captured     <= adc_word;
    frame_at_adc <= frame_cycle;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane_probe
    always @(posedge clk_lane[lane]) begin
      frame_at_lane[lane] <= frame_cycle;
    end
  end

  // rising edges of each gated clock since the last falling clk_rf edge
  int         misaligned = 0;
  int         adc_rises  = 0;
  int         lane_rises [4] = '{0, 0, 0, 0};
  int         adc_last   = 0;
  int         lane_last  [4] = '{0, 0, 0, 0};
  logic       clk_adc_seen;
  logic [3:0] clk_lane_seen;

  always @(posedge clk_adc) begin
    adc_rises++;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane_count
    always @(posedge clk_lane[lane]) begin
      lane_rises[lane]++;
    end
  end

  always @(negedge clk_rf) begin
    clk_adc_seen = (adc_rises != adc_last);
    adc_last     = adc_rises;
    for (int lane = 0; lane < 4; lane++) begin
      clk_lane_seen[lane] = (lane_rises[lane] != lane_last[lane]);
      lane_last[lane]     = lane_rises[lane];
    end
    if (clk_adc_seen && (!launched.exists(edge_count - 5) || captured !== launched[edge_count - 5])) begin
      misaligned++;
    end
    if (checking && clk_adc_seen) begin
      adc_edges <= adc_edges + 1;
      if (!launched.exists(edge_count - 5) || captured !== launched[edge_count - 5]) begin
        $display("ERROR %0t clk_adc edge %0d captured %h, not the word of edge %0d", $time, edge_count, captured, edge_count - 5);
        errors <= errors + 1;
      end
      if (frame_at_adc[1:0] !== 2'd3 || frame_cycle[1:0] !== 2'd0) begin
        $display("ERROR %0t clk_adc saw frame_cycle %0d, now %0d", $time, frame_at_adc, frame_cycle);
        errors <= errors + 1;
      end
    end
    if (checking && clk_lane_seen != 4'b0000) begin
      lane_edges <= lane_edges + 1;
      if (clk_lane_seen != 4'b1111 || frame_cycle[0] !== 1'b0) begin
        $display("ERROR %0t clk_lane gates %b at frame_cycle %0d", $time, clk_lane_seen, frame_cycle);
        errors <= errors + 1;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (frame_at_lane[lane][0] !== 1'b1) begin
          $display("ERROR %0t clk_lane %0d register saw frame_cycle %0d", $time, lane, frame_at_lane[lane]);
          errors <= errors + 1;
        end
      end
    end
  end

  task automatic expect_resets(input logic rf, input logic lc, input string what);
    if (rst_rf_sync_n !== rf || rst_lc_sync_n !== lc) begin
      $display("ERROR %s: resets rf %b lc %b", what, rst_rf_sync_n, rst_lc_sync_n);
      errors++;
    end
  endtask

  task automatic expect_clears(input logic link, input logic family, input string what);
    if (link_clear_rf !== link || family_clear_lc !== family) begin
      $display("ERROR %s: link clear %b family clear %b", what, link_clear_rf, family_clear_lc);
      errors++;
    end
  endtask

  // -------------------------------------------------------------------------
  // Runs
  // -------------------------------------------------------------------------
  int edges_before;

  // the resets fall at 1 ns, so that every asynchronous reset acts at once
  initial begin
    #1;
    rst_rf_n = 1'b0;
    rst_lc_n = 1'b0;
  end

  initial begin
    // alignment from power-up, four radio phases in turn
    for (int phase = 0; phase < 4; phase++) begin
      checking    = 1'b0;
      radio_phase = phase + 3;
      #1.7;
      rst_rf_n = 1'b0;
      rst_lc_n = 1'b0;
      #1;
      expect_resets(1'b0, 1'b0, "both asserted");
      #250;
      expect_clears(1'b1, 1'b1, "both held");
      rst_rf_n = 1'b1;
      rst_lc_n = 1'b1;
      #60;
      expect_resets(1'b1, 1'b1, "both released");
      expect_clears(1'b0, 1'b0, "both released");
      checking = 1'b1;
      edges_before = adc_edges;
      #500;
      if (adc_edges - edges_before < 15) begin
        $display("ERROR radio phase %0d: only %0d clk_adc edges", phase, adc_edges - edges_before);
        errors++;
      end
    end

    // the radio shifts its phase: ignored until the next reset
    checking    = 1'b0;
    radio_phase = radio_phase + 1;
    edges_before = misaligned;
    #200;
    if (misaligned - edges_before < 5) begin
      $display("ERROR divider followed the strobe outside reset");
      errors++;
    end
    rst_rf_n = 1'b0;
    #250;
    rst_rf_n = 1'b1;
    #60;
    checking = 1'b1;
    #500;

    // each reset alone clears its own domain at once and the other
    // domain's handshake state through a synchronized clear
    rst_lc_n = 1'b0;
    #1;
    expect_resets(1'b1, 1'b0, "rst_lc_n alone");
    #250;
    expect_clears(1'b1, 1'b0, "rst_lc_n held");
    rst_lc_n = 1'b1;
    #60;
    expect_resets(1'b1, 1'b1, "rst_lc_n released");
    expect_clears(1'b0, 1'b0, "rst_lc_n released");
    checking = 1'b0;
    rst_rf_n = 1'b0;
    #1;
    expect_resets(1'b0, 1'b1, "rst_rf_n alone");
    #250;
    expect_clears(1'b0, 1'b1, "rst_rf_n held");
    rst_rf_n = 1'b1;
    #60;
    expect_resets(1'b1, 1'b1, "rst_rf_n released");
    expect_clears(1'b0, 1'b0, "rst_rf_n released");
    checking = 1'b1;
    #500;

    // test mode: scan_clk everywhere, dividers open, raw resets
    checking  = 1'b0;
    test_mode = 1'b1;
    rst_rf_n  = 1'b0;
    #0.1;
    expect_resets(1'b0, 1'b1, "test mode rst_rf_n");
    expect_clears(1'b0, 1'b0, "test mode rst_rf_n, clear not bypassed");
    rst_rf_n = 1'b1;
    #0.1;
    expect_resets(1'b1, 1'b1, "test mode released");
    expect_clears(1'b0, 1'b0, "test mode released");
    @(posedge scan_clk);
    #1;
    if (clk_rf_root !== 1'b1 || clk_lc_root !== 1'b1 || clk_adc !== 1'b1 || clk_lane !== 4'b1111) begin
      $display("ERROR test mode clocks rf %b lc %b adc %b lane %b", clk_rf_root, clk_lc_root, clk_adc, clk_lane);
      errors++;
    end
    @(negedge scan_clk);
    #1;
    if (clk_rf_root !== 1'b0 || clk_lc_root !== 1'b0 || clk_adc !== 1'b0 || clk_lane !== 4'b0000) begin
      $display("ERROR test mode clocks low rf %b lc %b adc %b lane %b", clk_rf_root, clk_lc_root, clk_adc, clk_lane);
      errors++;
    end

    $display("clk_adc edges checked %0d, clk_lane edges checked %0d", adc_edges, lane_edges);
    if (errors == 0 && adc_edges > 100 && lane_edges > 200) begin
      $display("TEST PASS clock_reset");
    end else begin
      $error("TEST FAIL clock_reset: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100us;
    $error("TEST FAIL clock_reset: watchdog");
    $finish;
  end

endmodule
