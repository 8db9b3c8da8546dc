// ---------------------------------------------------------------------------
// scan_tb.sv : scan shift of a placed netlist, flush and marker
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int Chains = 10;
`else
  localparam int Chains = 2;
`endif

  // =========================================================================
  // Shift controls
  // =========================================================================

  logic              scan_clk  = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en   = 1'b1;
  logic              rst_rf_n  = 1'b1;
  logic              rst_lc_n  = 1'b1;
  logic [Chains-1:0] scan_in   = '0;
  wire  [Chains-1:0] scan_out;

  // Functional inputs change every cycle to show that the chains ignore them
  logic [31:0] noise_a = '0;
  logic [31:0] noise_b = '0;

  // =========================================================================
  // Design
  // =========================================================================

`ifdef SCAN_TOP
  // The functional clocks run at their own rates, since test_mode must
  // select scan_clk at both clock muxes.
  logic clk_rf = 1'b0;
  logic clk_lc = 1'b0;

  always #3.90625 clk_rf = ~clk_rf;
  always #10.4167 clk_lc = ~clk_lc;

  bbrx_top dut (
    .clk_rf       (clk_rf),
    .clk_lc       (clk_lc),
    .scan_clk     (scan_clk),
    .rst_rf_n     (rst_rf_n),
    .rst_lc_n     (rst_lc_n),
    .adc_i        (noise_a[9:0]),
    .adc_q        (noise_a[19:10]),
    .adc_strobe   (noise_a[20]),
    .rf_gain      (),
    .lc_in_data   (noise_b),
    .lc_in_valid  (noise_a[21]),
    .lc_in_ready  (),
    .lc_out_data  (),
    .lc_out_valid (),
    .lc_out_ready (noise_a[22]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  // A lane has no scan_clk port: the shift clock drives both clock ports.
  bbrx_lane dut (
    .clk_lane   (scan_clk),
    .clk_lc     (scan_clk),
    .rst_rf_n   (rst_rf_n),
    .rst_lc_n   (rst_lc_n),
    .smp_i      (noise_a[11:0]),
    .smp_q      (noise_a[23:12]),
    .smp_valid  (noise_a[24]),
    .smp_gain   (6'd32),
    .cfg_addr   (noise_a[27:25]),
    .cfg_data   (noise_b),
    .cfg_last   (noise_a[28]),
    .cfg_valid  (noise_a[29]),
    .cfg_ready  (),
    .pay_data   (),
    .pay_last   (),
    .pay_valid  (),
    .pay_ready  (noise_a[30]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // =========================================================================
  // Stimulus and record
  // =========================================================================

  int    flush_cycles;
  int    total_cycles;
  bit    [31:0] marker;
  string record_name;
  int    record;

  function automatic bit stream_bit(int cycle);
    if (cycle >= flush_cycles && cycle < flush_cycles + 32) begin
      return marker[31 - (cycle - flush_cycles)];
    end
    return cycle % 4 >= 2;
  endfunction

  initial begin
    if (!$value$plusargs("flush=%d", flush_cycles) ||
        !$value$plusargs("cycles=%d", total_cycles) ||
        !$value$plusargs("marker=%h", marker) ||
        !$value$plusargs("record=%s", record_name)) begin
      $fatal(1, "scan_tb: +flush, +cycles, +marker and +record are required");
    end
    record = $fopen(record_name, "w");
    if (record == 0) begin
      $fatal(1, "scan_tb: cannot open %s", record_name);
    end

    // Each line holds scan_out after one rising edge, chain 0 first
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      scan_in = {Chains{stream_bit(cycle)}};
      noise_a = $urandom;
      noise_b = $urandom;
      #20 scan_clk = 1'b1;
      #20 scan_clk = 1'b0;
      for (int chain = 0; chain < Chains; chain++) begin
        $fwrite(record, "%b", scan_out[chain]);
      end
      $fwrite(record, "\n");
    end

    $fclose(record);
    $display("scan_tb: %0d cycles recorded", total_cycles);
    $finish;
  end

endmodule
