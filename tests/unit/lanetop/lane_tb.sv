// ---------------------------------------------------------------------------
// lane_tb.sv : lane integration bench, ports, resets and clock gate
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module lane_tb;

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  localparam realtime LANE_PERIOD = 15.625;
  localparam realtime LC_PERIOD   = 20.833;
  localparam realtime RESET_TIME  = 250.0;

  logic clk_lane = 1'b0;
  logic clk_lc   = 1'b0;
  logic rst_rf_n = 1'b1;
  logic rst_lc_n = 1'b1;

  always begin
    #(LANE_PERIOD * 0.75);
    clk_lane = 1'b1;
    #(LANE_PERIOD * 0.25);
    clk_lane = 1'b0;
  end

  always #(LC_PERIOD / 2.0) clk_lc = ~clk_lc;

  // =========================================================================
  // Device
  // =========================================================================

  logic [11:0] smp_i     = '0;
  logic [11:0] smp_q     = '0;
  logic        smp_valid = 1'b0;
  logic        cfg_valid = 1'b0;
  logic        cfg_ready;
  logic [2:0]  cfg_addr  = '0;
  logic [31:0] cfg_data  = '0;
  logic        cfg_last  = 1'b0;
  logic        pay_valid;
  logic        pay_ready = 1'b1;
  logic [31:0] pay_data;
  logic        pay_last;
  logic [1:0]  scan_out;

  bbrx_lane dut (
    .clk_lane  (clk_lane),
    .clk_lc    (clk_lc),
    .rst_rf_n  (rst_rf_n),
    .rst_lc_n  (rst_lc_n),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .smp_valid (smp_valid),
    .smp_gain  (6'd32),
    .cfg_valid (cfg_valid),
    .cfg_ready (cfg_ready),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .cfg_last  (cfg_last),
    .pay_valid (pay_valid),
    .pay_ready (pay_ready),
    .pay_data  (pay_data),
    .pay_last  (pay_last),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (2'b00),
    .scan_out  (scan_out)
  );

  int errors = 0;

  function automatic void fail(string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endfunction

  // =========================================================================
  // Samples
  // =========================================================================
  // One small random sample at every fourth clk_lane edge, as the crossbar
  // delivers them, driven 1 ns after the edge

  int lane_edges = 0;
  int samples    = 0;

  always @(posedge clk_lane) begin
    #1;
    lane_edges++;
    smp_valid = (lane_edges % 4 == 0);
    if (smp_valid) begin
      smp_i = 12'($urandom_range(15)) - 12'd8;
      smp_q = 12'($urandom_range(15)) - 12'd8;
      if (rst_rf_n) samples++;
    end
  end

  // =========================================================================
  // Control outputs
  // =========================================================================

  bit  started = 1'b0;
  int  decode_edges = 0;

  // The family clear reaches cfg_ready one clk_lc edge after it asserts
  logic family_seen = 1'b0;

  always @(posedge clk_lc) family_seen <= dut.family_clear_lc;

  always @(negedge clk_lc) begin
    if (started && $isunknown({cfg_ready, pay_valid, pay_last, scan_out})) begin
      fail("control output unknown after reset");
    end
    if (started && scan_out != 2'b00) fail("scan_out not tied low");
    if (started && pay_valid) fail("pay_valid without a packet");
    if ((!dut.rst_lc_sync_n || (family_seen && dut.family_clear_lc)) && cfg_ready) begin
      fail("cfg_ready high during reset");
    end
  end

  always @(posedge dut.clk_decode) decode_edges++;

  // =========================================================================
  // Steps
  // =========================================================================

  task automatic lc_step();
    @(posedge clk_lc);
    #1;
  endtask

  task automatic put_word(logic [2:0] address, logic [31:0] data, logic last);
    cfg_valid = 1'b1;
    cfg_addr  = address;
    cfg_data  = data;
    cfg_last  = last;
    forever begin
      @(negedge clk_lc);
      if (cfg_ready) break;
    end
    lc_step();
    cfg_valid = 1'b0;
    cfg_last  = 1'b0;
  endtask

  task automatic pulse_reset(bit family, bit link);
    if (family) rst_rf_n = 1'b0;
    if (link)   rst_lc_n = 1'b0;
    #(RESET_TIME);
    rst_rf_n = 1'b1;
    rst_lc_n = 1'b1;
    repeat (4) lc_step();
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  logic [24:0] link;
  int          earlier;

  initial begin
    #1;
    rst_rf_n = 1'b0;
    rst_lc_n = 1'b0;
    #(RESET_TIME);

    // The gate clocks the decoder during the reset
    if (decode_edges < 8) fail($sformatf("%0d decoder clock edges during reset", decode_edges));
    rst_rf_n = 1'b1;
    rst_lc_n = 1'b1;
    repeat (4) lc_step();
    started = 1'b1;
    if (!cfg_ready) fail("cfg_ready low after reset");

    // Set with ENABLE, so that the correlator searches the noise
    link = {7'd60, 1'b1, 1'b0, 1'b0, 7'h55, 8'hA7};
    put_word(3'd0, 32'h1234_5678, 1'b0);
    put_word(3'd1, 32'h9ABC_DEF0, 1'b0);
    put_word(3'd2, {7'd0, link}, 1'b1);
    @(negedge clk_lc);
    if (cfg_ready) fail("cfg_ready high in the cycle after the last word");
    while (!cfg_ready) @(negedge clk_lc);
    if (dut.sync_word != 64'h9ABC_DEF0_1234_5678 || !dut.lane_enable || dut.uap != 8'hA7 ||
        dut.whiten_init != 7'h55 || dut.corr_threshold != 7'd60) begin
      fail("set in force differs from the set written");
    end

    // Idle lane: no decoder clock without a packet
    earlier = decode_edges;
    repeat (400) lc_step();
    if (decode_edges != earlier) fail($sformatf("%0d decoder clock edges while idle", decode_edges - earlier));

    // Sample count against the samples driven since the family reset
    @(negedge clk_lane);
    if (dut.sample_count + 32'd2 < 32'(samples) || dut.sample_count > 32'(samples)) begin
      fail($sformatf("sample count %0d after %0d samples", dut.sample_count, samples));
    end

    // The link controller reset keeps the count and the set in force
    pulse_reset(0, 1);
    if (dut.sample_count + 32'd2 < 32'(samples) || !dut.lane_enable) begin
      fail("link controller reset cleared lane state");
    end

    // The family reset clears both
    rst_rf_n = 1'b0;
    #(RESET_TIME);
    samples  = 0;
    rst_rf_n = 1'b1;
    repeat (40) lc_step();
    if (dut.lane_enable) fail("family reset left the lane enabled");
    if (dut.sample_count + 32'd2 < 32'(samples) || dut.sample_count > 32'(samples)) begin
      fail($sformatf("sample count %0d after the family reset, %0d samples", dut.sample_count, samples));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(1ms);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
