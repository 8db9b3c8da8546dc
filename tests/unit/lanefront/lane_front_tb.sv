// ---------------------------------------------------------------------------
// lane_front_tb.sv : lane front packet bench, checked by run_units.py
// ---------------------------------------------------------------------------
module lane_front_tb #(
  parameter int CHANNEL_TAPS = 36
);

  localparam int MAX_SAMPLES = 65536;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #7.8125 clk = ~clk;

  // -------------------------------------------------------------------------
  // Device
  // -------------------------------------------------------------------------
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic               sample_valid;
  logic [5:0]         sample_gain;
  logic               lane_enable;
  logic [63:0]        sync_word;
  logic [6:0]         corr_threshold;
  logic               rx_active;
  logic               hold_gain;
  logic               hist_valid;
  logic signed [7:0]  hist_i;
  logic signed [7:0]  hist_q;
  logic [8:0]         hist_index;
  logic [7:0]         gain_code;
  logic               sync_found;
  logic [8:0]         sync_index;
  logic [6:0]         corr_peak;
  logic signed [11:0] freq_offset;
  logic               gfsk_bit_valid;
  logic               gfsk_bit;

  bbrx_lane_front #(.CHANNEL_TAPS(CHANNEL_TAPS)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_valid   (sample_valid),
    .sample_gain    (sample_gain),
    .lane_enable    (lane_enable),
    .sync_word      (sync_word),
    .corr_threshold (corr_threshold),
    .rx_active      (rx_active),
    .hold_gain      (hold_gain),
    .hist_valid     (hist_valid),
    .hist_i         (hist_i),
    .hist_q         (hist_q),
    .hist_index     (hist_index),
    .gain_code      (gain_code),
    .sync_found     (sync_found),
    .sync_index     (sync_index),
    .corr_peak      (corr_peak),
    .freq_offset    (freq_offset),
    .gfsk_bit_valid (gfsk_bit_valid),
    .gfsk_bit       (gfsk_bit)
  );

  // -------------------------------------------------------------------------
  // Decoder stand-in: active from sync_found for a given number of bits
  // -------------------------------------------------------------------------
  int packet_bits;
  int bits_seen;
  int offset_interval;
  int cycle;
  bit hide_history;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (sync_found) begin
      $display("SYNC %0d %0d %0d %0d %0d", sync_index, corr_peak, freq_offset, gain_code, cycle);
      rx_active <= 1'b1;
      hold_gain <= 1'b1;
      bits_seen <= 0;
    end
    if (gfsk_bit_valid) begin
      $display("BIT %0d %0d %0d", gfsk_bit, freq_offset, cycle);
      if (!rx_active) $display("BENCH FAIL bit while not active");
      bits_seen <= bits_seen + 1;
      if (bits_seen + 1 == packet_bits) begin
        rx_active <= 1'b0;
        hold_gain <= 1'b0;
      end
    end
    if (hist_valid && !hide_history) begin
      $display("HIST %0d %0d %0d %0d %0d", hist_index, hist_i, hist_q, gain_code, cycle);
    end
  end

  // -------------------------------------------------------------------------
  // Match counts while searching
  // -------------------------------------------------------------------------
  // Every count that the search compares with the threshold is binned, and
  // so is the highest count of each whole symbol (history indexes 8k to 8k + 7).
  bit     count_matches;
  longint sample_bins [65];
  longint symbol_bins [65];
  int     symbol_best;
  int     symbol_samples;
  int     match;

  always @(posedge clk) begin
    match = int'(dut.u_access_correlator.match_count);
    if (count_matches && dut.u_access_correlator.count_valid && dut.u_access_correlator.filled &&
        dut.u_access_correlator.searching) begin
      sample_bins[match]++;
      if (dut.u_access_correlator.peak_index[2:0] == 3'd0) begin
        symbol_best = match;
        symbol_samples = 1;
      end else if (symbol_samples != 0) begin
        symbol_best = (match > symbol_best) ? match : symbol_best;
        symbol_samples++;
      end
      if (dut.u_access_correlator.peak_index[2:0] == 3'd7 && symbol_samples == 8) begin
        symbol_bins[symbol_best]++;
      end
    end else if (!dut.u_access_correlator.searching) begin
      symbol_samples = 0;
    end
  end

  // -------------------------------------------------------------------------
  // Correlator clock while the lane is disabled
  // -------------------------------------------------------------------------
  int quiet_cycles;
  int gated_edges;
  int disabled_cycles;

  always @(posedge clk) begin
    if (rst_n && !lane_enable) begin
      quiet_cycles <= quiet_cycles + 1;
      if (quiet_cycles >= 4) disabled_cycles <= disabled_cycles + 1;
    end else begin
      quiet_cycles <= 0;
    end
  end

  always @(posedge dut.clk_correlator) begin
    if (rst_n && !lane_enable && quiet_cycles >= 4) gated_edges <= gated_edges + 1;
  end

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------
  logic [23:0] stimulus [MAX_SAMPLES];
  logic [5:0]  radio_gain [MAX_SAMPLES];
  string       stimulus_file;
  string       gain_file;
  int          hold_from;
  int          count;
  int          threshold;
  int          disable_at;
  int          enable_at;
  logic [31:0] sync_high;
  logic [31:0] sync_low;

  initial begin
    cycle = 0;
    sample_valid = 1'b0;
    sample_i = '0;
    sample_q = '0;
    rx_active = 1'b0;
    hold_gain = 1'b0;
    quiet_cycles = 0;
    lane_enable = 1'b0;
    bits_seen = 0;
    if (!$value$plusargs("stimulus=%s", stimulus_file)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("count=%d", count)) $fatal(1, "no +count");
    if (!$value$plusargs("sync_hi=%h", sync_high)) $fatal(1, "no +sync_hi");
    if (!$value$plusargs("sync_lo=%h", sync_low)) $fatal(1, "no +sync_lo");
    sync_word = {sync_high, sync_low};
    if (!$value$plusargs("threshold=%d", threshold)) threshold = 58;
    if (!$value$plusargs("bits=%d", packet_bits)) packet_bits = 64;
    if (!$value$plusargs("disable_at=%d", disable_at)) disable_at = -1;
    if (!$value$plusargs("enable_at=%d", enable_at)) enable_at = -1;
    if (!$value$plusargs("hold_from=%d", hold_from)) hold_from = -1;
    gated_edges = 0;
    disabled_cycles = 0;
    hide_history = $test$plusargs("hide_history");
    count_matches = $test$plusargs("match_counts");
    symbol_samples = 0;
    for (int k = 0; k < 65; k++) begin
      sample_bins[k] = 0;
      symbol_bins[k] = 0;
    end
    corr_threshold = 7'(threshold);
    $readmemh(stimulus_file, stimulus);
    for (int n = 0; n < MAX_SAMPLES; n++) radio_gain[n] = 6'd32;
    if ($value$plusargs("gains=%s", gain_file)) $readmemh(gain_file, radio_gain);
    sample_gain = 6'd32;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);
    lane_enable = 1'b1;

    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      if (n == disable_at) lane_enable = 1'b0;
      if (n == enable_at) lane_enable = 1'b1;
      if (n == hold_from) hold_gain = 1'b1;
      sample_valid = 1'b1;
      sample_gain = radio_gain[n];
      sample_i = stimulus[n][23:12];
      sample_q = stimulus[n][11:0];
      @(negedge clk);
      sample_valid = 1'b0;
      repeat (2) @(negedge clk);
    end
    repeat (64) @(posedge clk);
    $display("GATED_EDGES %0d %0d", gated_edges, disabled_cycles);
    if (count_matches) begin
      for (int k = 0; k < 65; k++) begin
        if (sample_bins[k] != 0 || symbol_bins[k] != 0) begin
          $display("MATCH %0d %0d %0d", k, sample_bins[k], symbol_bins[k]);
        end
      end
    end
    $display("DONE");
    $finish;
  end

endmodule
