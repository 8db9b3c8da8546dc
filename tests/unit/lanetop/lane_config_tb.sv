// ---------------------------------------------------------------------------
// lane_config_tb.sv : lane configuration port and set transfer bench
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module lane_config_tb;

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  localparam realtime LANE_PERIOD = 15.625;
  localparam realtime LC_PERIOD   = 20.833;
  localparam realtime RESET_TIME  = 250.0;

  logic clk_lane = 1'b0;
  logic clk_lc   = 1'b0;
  logic rst_rf_n = 1'b0;
  logic rst_lc_n = 1'b0;

  always begin
    #(LANE_PERIOD * 0.75);
    clk_lane = 1'b1;
    #(LANE_PERIOD * 0.25);
    clk_lane = 1'b0;
  end

  always #(LC_PERIOD / 2.0) clk_lc = ~clk_lc;

  logic rst_lc_sync_n;
  logic rst_lane_n;
  logic family_clear;
  logic link_clear;

  bbrx_reset_sync u_lc_reset (
    .clk       (clk_lc),
    .rst_in_n  (rst_lc_n),
    .test_mode (1'b0),
    .rst_out_n (rst_lc_sync_n)
  );

  bbrx_reset_sync u_lane_reset (
    .clk       (clk_lane),
    .rst_in_n  (rst_rf_n),
    .test_mode (1'b0),
    .rst_out_n (rst_lane_n)
  );

  bbrx_reset_clear u_family_clear (
    .clk       (clk_lc),
    .rst_in_n  (rst_rf_n),
    .clear     (family_clear)
  );

  bbrx_reset_clear u_link_clear (
    .clk       (clk_lane),
    .rst_in_n  (rst_lc_n),
    .clear     (link_clear)
  );

  // =========================================================================
  // Device
  // =========================================================================

  logic        cfg_valid = 1'b0;
  logic        cfg_ready;
  logic [2:0]  cfg_addr  = '0;
  logic [31:0] cfg_data  = '0;
  logic        cfg_last  = 1'b0;
  logic [63:0] sync_word;
  logic [7:0]  uap;
  logic [6:0]  whiten_init;
  logic        id_mode;
  logic        edr;
  logic        enable;
  logic [6:0]  corr_threshold;

  bbrx_lane_config dut (
    .clk_lc          (clk_lc),
    .rst_lc_n        (rst_lc_sync_n),
    .family_clear    (family_clear),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_last        (cfg_last),
    .clk_lane        (clk_lane),
    .rst_lane_n      (rst_lane_n),
    .link_clear      (link_clear),
    .sync_word       (sync_word),
    .uap             (uap),
    .whiten_init     (whiten_init),
    .id_mode         (id_mode),
    .edr             (edr),
    .enable          (enable),
    .corr_threshold  (corr_threshold)
  );

  // =========================================================================
  // Sets
  // =========================================================================
  // A set is {SYNC_HI, SYNC_LO, LINK[24:0]}, as the registers in force show
  // it. Every field of two sets in one test differs, so a mix is visible.

  typedef logic [88:0] set_t;

  function automatic set_t in_force();
    return {sync_word, corr_threshold, enable, edr, id_mode, whiten_init, uap};
  endfunction

  function automatic set_t make_set(int seed);
    set_t value;
    value[88:57] = 32'(seed) * 32'h9E37_79B1 ^ 32'h0F0F_1234;
    value[56:25] = 32'(seed) * 32'h85EB_CA77 ^ 32'hA5A5_0001;
    value[24:0]  = 25'(32'(seed) * 32'h2545_F491 ^ 32'h0155_5555);
    return value;
  endfunction

  int errors = 0;

  function automatic void fail(string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endfunction

  // =========================================================================
  // Port driver
  // =========================================================================
  // Inputs change 1 ns after the rising edge. A word moves at the rising
  // edge after a falling edge that saw valid and ready both high.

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

  task automatic put_set(set_t value);
    put_word(3'd0, value[56:25], 1'b0);
    put_word(3'd1, value[88:57], 1'b0);
    put_word(3'd2, {7'd0, value[24:0]}, 1'b1);
  endtask

  // Ready must be low from the cycle after the last word until the set is
  // in force, and the set must be in force when ready returns.
  task automatic check_commit(set_t value);
    int cycles;
    @(negedge clk_lc);
    if (cfg_ready) fail("cfg_ready high in the cycle after the last word");
    cycles = 0;
    while (!cfg_ready && cycles < 200) begin
      @(negedge clk_lc);
      cycles++;
    end
    if (!cfg_ready) fail("cfg_ready stuck low");
    if (in_force() != value) fail($sformatf("set in force %h, expected %h", in_force(), value));
  endtask

  task automatic commit(set_t value);
    put_set(value);
    check_commit(value);
  endtask

  // =========================================================================
  // Monitors
  // =========================================================================

  set_t allowed[$];
  bit   watching = 1'b0;

  // The set in force is one of the allowed sets at every lane edge
  always @(negedge clk_lane) begin
    if (watching) begin
      bit found;
      found = 1'b0;
      foreach (allowed[index]) begin
        if (in_force() == allowed[index]) found = 1'b1;
      end
      if (!found) fail($sformatf("mixed set in force %h", in_force()));
    end
  end

  // No word is taken while either reset is seen in clk_lc. The family
  // clear reaches cfg_ready one clk_lc edge after it asserts.
  logic family_seen = 1'b0;

  always @(posedge clk_lc) family_seen <= family_clear;

  always @(negedge clk_lc) begin
    if ((!rst_lc_sync_n || (family_seen && family_clear)) && cfg_ready) begin
      fail("cfg_ready high during reset");
    end
  end

  // =========================================================================
  // Scenarios
  // =========================================================================

  task automatic basic();
    set_t first;
    set_t second;
    first  = make_set(1);
    second = make_set(2);
    commit(first);
    commit(second);

    // Words without a last word never take effect alone
    put_word(3'd0, ~second[56:25], 1'b0);
    put_word(3'd5, 32'hFFFF_FFFF, 1'b0);
    repeat (40) lc_step();
    if (in_force() != second) fail("words without cfg_last took effect");

    // Addresses past the map are ignored, and the held word goes with the
    // next set
    put_word(3'd7, 32'hDEAD_BEEF, 1'b1);
    check_commit({second[88:57], ~second[56:25], second[24:0]});
  endtask

  // A reset of one domain or both at each offset from the last word, in
  // steps that fall in every cycle of both clocks and at many phases
  task automatic reset_sweep(bit family, bit link, int steps, realtime step);
    set_t old_set;
    set_t new_set;
    set_t later;
    int   kept;
    int   taken;
    kept  = 0;
    taken = 0;
    for (int offset = 0; offset < steps; offset++) begin
      old_set = make_set(100 + offset);
      new_set = make_set(200 + offset);
      later   = make_set(300 + offset);
      commit(old_set);
      allowed.delete();
      allowed.push_back(old_set);
      allowed.push_back(new_set);
      if (family) allowed.push_back('0);
      watching = 1'b1;
      put_set(new_set);
      #(offset * step);
      if (family) rst_rf_n = 1'b0;
      if (link)   rst_lc_n = 1'b0;

      // Hold a word at the port through the reset, so that it is taken in
      // the first cycle in which ready returns
      cfg_valid = 1'b1;
      cfg_addr  = 3'd6;
      cfg_data  = '0;
      #(RESET_TIME);
      rst_rf_n = 1'b1;
      rst_lc_n = 1'b1;
      forever begin
        @(negedge clk_lc);
        if (cfg_ready) break;
      end
      lc_step();
      cfg_valid = 1'b0;
      repeat (10) lc_step();
      watching = 1'b0;
      if (family && in_force() != '0) begin
        fail($sformatf("offset %0d: family reset left %h in force", offset, in_force()));
      end
      if (!family && in_force() != old_set && in_force() != new_set) begin
        fail($sformatf("offset %0d: set in force %h is neither old nor new", offset, in_force()));
      end
      if (in_force() == old_set) kept++;
      if (in_force() == new_set) taken++;
      commit(later);
    end
    $display("reset sweep: %0d offsets, old set kept %0d, new set taken %0d", steps, kept, taken);
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  string test;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "all";
    #(RESET_TIME);
    rst_rf_n = 1'b1;
    rst_lc_n = 1'b1;
    repeat (4) lc_step();
    if (in_force() != '0) fail("set in force not cleared by reset");
    if (test == "all" || test == "basic") basic();
    if (test == "all" || test == "link_reset") reset_sweep(0, 1, 160, 1.3);
    if (test == "all" || test == "family_reset") reset_sweep(1, 0, 160, 1.3);
    if (test == "all" || test == "both_resets") reset_sweep(1, 1, 40, 5.2);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(20ms);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
