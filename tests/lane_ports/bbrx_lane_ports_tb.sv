// ---------------------------------------------------------------------------
// bbrx_lane_ports_tb.sv : lane bench driven and checked at its ports
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module bbrx_lane_ports_tb;

  // =========================================================================
  // Run settings
  // =========================================================================

  localparam real     PI              = 3.14159265358979;
  localparam real     LC_OFFSET       = 3.1;
  localparam real     RESET_NS        = 312.5;
  localparam int      PERIOD_SAMPLES  = 1408;
  localparam int      RANDOM_SYMBOLS  = 16;
  localparam int      STREAM_LEAD     = 16;
  localparam int      THRESHOLD       = 56;
  localparam int      AGE_TOLERANCE   = 24;
  localparam real     AMPLITUDE       = 200.0;
  localparam [63:0]   SYNC_WORD       = 64'h4E7A_1C93_B2D5_8F06;

  real   period_ns   = 15.625;
  real   lc_period   = 20.8333;
  string test_name   = "reset_phase";
  int    seed        = 1;
  int    errors      = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    lc_period = period_ns * 4.0 / 3.0;
  end

  function automatic void fail(string text);
    $display("BENCH ERROR %0t ns: %s", $realtime, text);
    errors++;
  endfunction

  // =========================================================================
  // Clocks
  // =========================================================================
  // clk_lane is high for a quarter period, as clk_rf gated every second
  // cycle is. clk_lc runs at exactly 4/3 of that period, so its phase to
  // the one-in-four sample cadence repeats every sample and a run after a
  // reset at any sample phase sees the same clk_lc phase to its samples.

  logic clk_lane = 1'b0;
  logic clk_lc   = 1'b0;

  initial begin : lane_clock
    forever begin
      #(period_ns * 0.75);
      clk_lane = 1'b1;
      #(period_ns * 0.25);
      clk_lane = 1'b0;
    end
  end

  initial begin : lc_clock
    longint edge_count;
    edge_count = 0;
    #(LC_OFFSET);
    forever begin
      edge_count++;
      #(LC_OFFSET + real'(edge_count) * lc_period / 2.0 - $realtime);
      clk_lc = ~clk_lc;
    end
  end

  // =========================================================================
  // Device
  // =========================================================================

  logic        rst_rf_n  = 1'b0;
  logic        rst_lc_n  = 1'b0;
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

  // =========================================================================
  // GFSK stream
  // =========================================================================
  // One period of PERIOD_SAMPLES samples at 16 MS/s (BT 0.5, index 0.32):
  // RANDOM_SYMBOLS symbols of a PN9 sequence, then preamble, sync word and
  // trailer. The period repeats, so two access codes of one run are
  // identical with identical surroundings, PERIOD_SAMPLES apart.

  real pulse [112];
  int  stream_i [PERIOD_SAMPLES];
  int  stream_q [PERIOD_SAMPLES];
  bit  symbols [PERIOD_SAMPLES / 16];

  initial begin : build_stream
    real gaussian [97];
    real sigma;
    real total;
    real phase;
    real shaped;
    int  count;
    int  index;
    bit [8:0] pn;

    // frequency pulse: one symbol's rectangle through the Gaussian
    sigma = $sqrt($ln(2.0)) / (2.0 * PI * 0.5);
    total = 0.0;
    for (int n = 0; n < 97; n++) begin
      gaussian[n] = $exp(-((real'(n - 48) / 16.0) ** 2) / (2.0 * sigma * sigma));
      total += gaussian[n];
    end
    for (int n = 0; n < 112; n++) begin
      pulse[n] = 0.0;
      for (int m = 0; m < 16; m++) begin
        if (n - m >= 0 && n - m < 97) pulse[n] += gaussian[n - m] / total;
      end
    end

    // symbols of one period
    count = PERIOD_SAMPLES / 16;
    pn = 9'h1FF;
    for (int k = 0; k < RANDOM_SYMBOLS; k++) begin
      symbols[k] = pn[0];
      pn = {pn[4] ^ pn[0], pn[8:1]};
    end
    index = RANDOM_SYMBOLS;
    for (int k = 0; k < 4; k++) symbols[index++] = SYNC_WORD[0] ? ~k[0] : k[0];
    for (int k = 0; k < 64; k++) symbols[index++] = SYNC_WORD[k];
    for (int k = 0; k < 4; k++) symbols[index++] = SYNC_WORD[63] ? k[0] : ~k[0];
    if (index != count) fail("stream period does not hold its symbols");

    // samples, with the symbols taken round the period
    phase = 0.3;
    for (int n = 0; n < PERIOD_SAMPLES; n++) begin
      shaped = 0.0;
      for (int k = (n + 48 - 111 - 15) / 16; k <= (n + 48) / 16; k++) begin
        int tap;
        tap = n - 16 * k + 48;
        if (tap >= 0 && tap < 112) begin
          shaped += (symbols[(k + count) % count] ? 1.0 : -1.0) * pulse[tap];
        end
      end
      phase += 2.0 * PI * 0.01 * shaped;
      stream_i[n] = int'(AMPLITUDE * $cos(phase));
      stream_q[n] = int'(AMPLITUDE * $sin(phase));
    end
  end

  // Last sample of the sync word within a period
  localparam int SYNC_END = (RANDOM_SYMBOLS + 68) * 16 - 1;

  // =========================================================================
  // Samples
  // =========================================================================
  // A sample is offered at every clk_lane edge whose index is a multiple of
  // four, through resets as well. Sample g of a run is the one taken at
  // edge first_taken + 4 g, and its value is stream sample g + lead - shift
  // of the repeated period, or 0 before the stream starts.

  longint edge_index   = -1;
  realtime edge0_time  = 0.0;
  longint first_taken  = 0;
  int     stream_shift = 0;
  bit     stream_on    = 1'b0;

  always @(posedge clk_lane) begin
    edge_index++;
    if (edge_index == 0) edge0_time = $realtime;
  end

  always @(negedge clk_lane) begin
    longint next_edge;
    longint sample;
    next_edge = edge_index + 1;
    smp_valid = (next_edge % 4 == 0);
    smp_i = '0;
    smp_q = '0;
    if (smp_valid && stream_on) begin
      sample = (next_edge - first_taken) / 4 + STREAM_LEAD - stream_shift;
      if (next_edge >= first_taken - 4 * STREAM_LEAD && sample >= 0) begin
        smp_i = 12'(stream_i[sample % PERIOD_SAMPLES]);
        smp_q = 12'(stream_q[sample % PERIOD_SAMPLES]);
      end
    end
  end

  function automatic realtime edge_time(longint index);
    return edge0_time + real'(index) * period_ns;
  endfunction

  // =========================================================================
  // Resets
  // =========================================================================
  // rst_rf_n falls and rises 0.4 of a period after a clk_lane edge, away
  // from both clock edges. The lane's synchronizer has two stages, so after
  // a release following edge r the lane leaves reset at edge r + 2 and its
  // port register first takes a sample at edge r + 3. The first sample
  // that the lane counts is therefore the first offered at or after edge
  // r + 3. Samples keep their cadence through the reset and its release,
  // since the lane ports give smp_valid no exception for a reset.

  task automatic family_reset(int release_phase);
    longint release_edge;
    @(posedge clk_lane);
    #(period_ns * 0.4);
    rst_rf_n = 1'b0;
    #(RESET_NS);
    do begin
      @(posedge clk_lane);
      #(period_ns * 0.4);
    end while (edge_index % 4 != release_phase);
    release_edge = edge_index;
    first_taken  = ((release_edge + 3 + 3) / 4) * 4;
    rst_rf_n = 1'b1;
  endtask

  // cfg_ready must be 0 once the family reset has been seen in clk_lc
  // (three edges through its clear synchronizer and one to act), and
  // cfg_ready and pay_valid while rst_lc_n is asserted.
  int rf_low_edges = 0;

  always @(posedge clk_lc) begin
    rf_low_edges = rst_rf_n ? 0 : rf_low_edges + 1;
  end

  always @(negedge clk_lc) begin
    if (rf_low_edges >= 5 && cfg_ready !== 1'b0) fail("cfg_ready not 0 during the family reset");
    if (!rst_lc_n && (cfg_ready !== 1'b0 || pay_valid !== 1'b0)) begin
      fail("cfg_ready or pay_valid not 0 during the link controller reset");
    end
  end

  // =========================================================================
  // Configuration port
  // =========================================================================

  task automatic put_word(logic [2:0] address, logic [31:0] data, logic last);
    int waited;
    waited = 0;
    @(posedge clk_lc);
    #1;
    cfg_valid = 1'b1;
    cfg_addr  = address;
    cfg_data  = data;
    cfg_last  = last;
    forever begin
      @(negedge clk_lc);
      if (cfg_ready === 1'b1) break;
      waited++;
      if (waited > 400) begin
        fail("cfg_ready did not rise");
        break;
      end
    end
    @(posedge clk_lc);
    #1;
    cfg_valid = 1'b0;
    cfg_last  = 1'b0;
    if (last) begin
      @(negedge clk_lc);
      if (cfg_ready !== 1'b0) fail("cfg_ready not 0 in the cycle after the last word");
    end
  endtask

  // SYNC_LO, SYNC_HI and LINK, the last with cfg_last, then the set is in
  // force once cfg_ready returns
  task automatic commit(bit id_mode, int threshold);
    logic [31:0] link;
    int waited;
    link = '0;
    link[15]    = id_mode;
    link[17]    = 1'b1;
    link[24:18] = 7'(threshold);
    put_word(3'd0, SYNC_WORD[31:0], 1'b0);
    put_word(3'd1, SYNC_WORD[63:32], 1'b0);
    put_word(3'd2, link, 1'b1);
    waited = 0;
    while (cfg_ready !== 1'b1 && waited < 400) begin
      @(negedge clk_lc);
      waited++;
    end
    if (cfg_ready !== 1'b1) fail("cfg_ready did not return after the commit");
  endtask

  // =========================================================================
  // Payload port
  // =========================================================================
  // The port is sampled at the falling clk_lc edge, where its registers are
  // settled, and a word moves at the next rising edge when valid and ready
  // are both 1. An offered word must stay unchanged until it moves.

  logic        seen_valid = 1'b0;
  logic        seen_ready = 1'b0;
  logic [31:0] seen_data  = '0;
  logic        seen_last  = 1'b0;
  bit          monitoring = 1'b0;

  int          record_count = 0;
  logic [31:0] record_words [$];
  realtime     record_header_time = 0.0;
  logic [31:0] last_header;
  logic [31:0] last_timestamp;
  logic [31:0] last_age;
  logic [31:0] last_trailer;
  int          last_length;
  realtime     last_header_time;

  always @(negedge clk_lc) begin
    if (monitoring && rst_lc_n && seen_valid && !seen_ready) begin
      if (pay_valid !== 1'b1) fail("pay_valid fell before the offered word moved");
      else if (pay_data !== seen_data || pay_last !== seen_last) begin
        fail($sformatf("offered word changed from %08h to %08h before it moved", seen_data, pay_data));
      end
    end
    if (monitoring && rst_lc_n && $isunknown({pay_valid, cfg_ready})) fail("control output unknown");
    seen_valid = pay_valid;
    seen_ready = pay_ready;
    seen_data  = pay_data;
    seen_last  = pay_last;
  end

  always @(posedge clk_lc) begin
    if (monitoring && seen_valid === 1'b1 && seen_ready === 1'b1) begin
      if (record_words.size() == 0) record_header_time = $realtime;
      record_words.push_back(seen_data);
      if (seen_last) begin
        last_length      = record_words.size();
        last_header      = record_words[0];
        last_timestamp   = (last_length > 1) ? record_words[1] : 'x;
        last_age         = (last_length > 2) ? record_words[2] : 'x;
        last_trailer     = record_words[last_length - 1];
        last_header_time = record_header_time;
        record_words.delete();
        record_count++;
      end
    end
  end

  // An ID record is header 0x00020000, timestamp, AGE and a trailer with
  // LANE_GAIN and CORR_PEAK alone. AGE is taken against the clk_lane edge
  // at which the sample count reached the timestamp, one edge after the
  // port register took that sample, and ends one clk_lc cycle after the
  // header moved, the output merge's fixed cycle.
  task automatic check_id_record(int number);
    longint  count_edge;
    real     true_age;
    if (last_length != 4) fail($sformatf("record %0d has %0d words, an ID record has 4", number, last_length));
    if (last_header !== 32'h0002_0000) fail($sformatf("record %0d header %08h, not an ID record", number, last_header));
    if (last_trailer[31:16] !== '0 || last_trailer[7] !== 1'b0) begin
      fail($sformatf("record %0d trailer %08h has bits outside LANE_GAIN and CORR_PEAK", number, last_trailer));
    end
    if (last_trailer[6:0] < THRESHOLD || last_trailer[6:0] > 64) begin
      fail($sformatf("record %0d CORR_PEAK %0d outside %0d to 64", number, last_trailer[6:0], THRESHOLD));
    end
    count_edge = first_taken + 4 * (longint'(last_timestamp) - 1) + 1;
    true_age   = (last_header_time + lc_period - edge_time(count_edge)) / lc_period;
    if (real'(last_age) > true_age + AGE_TOLERANCE || real'(last_age) < true_age - AGE_TOLERANCE) begin
      fail($sformatf("record %0d AGE %0d against %.1f units", number, last_age, true_age));
    end
  endtask

  task automatic wait_records(int count, realtime limit_ns);
    realtime start;
    start = $realtime;
    while (record_count < count && $realtime - start < limit_ns) @(posedge clk_lc);
    if (record_count < count) fail($sformatf("%0d records after %.0f ns, %0d expected", record_count, limit_ns, count));
  endtask

  // Time of the first access code's end, with detection and readout
  function automatic realtime first_code_ns();
    return real'(SYNC_END - STREAM_LEAD + stream_shift + 200) * 4.0 * period_ns;
  endfunction

  // =========================================================================
  // Reset at each sample phase
  // =========================================================================
  // After a family reset released at each of the four sample phases, the
  // lane gets the same samples from its first counted one on, so the ID
  // record of the first access code must carry the same timestamp. The
  // stream shift moves the access code by one sample, which changes the
  // filter's decimation phase against it.

  task automatic run_reset_phase();
    int timestamps [2][4];
    for (int shift = 0; shift < 2; shift++) begin
      for (int phase = 0; phase < 4; phase++) begin
        stream_on    = 1'b0;
        stream_shift = shift;
        family_reset(phase);
        stream_on  = 1'b1;
        monitoring = 1'b1;
        record_count = 0;
        commit(1'b1, THRESHOLD);
        wait_records(1, first_code_ns());
        if (record_count == 1) begin
          check_id_record(1);
          timestamps[shift][phase] = int'(last_timestamp);
          $display("shift %0d, release phase %0d: timestamp %0d, AGE %0d, trailer %08h",
                   shift, phase, last_timestamp, last_age, last_trailer);
          if (timestamps[shift][phase] != timestamps[shift][0]) begin
            fail($sformatf("shift %0d: timestamp %0d after a release at phase %0d, %0d at phase 0",
                           shift, timestamps[shift][phase], phase, timestamps[shift][0]));
          end
        end
        monitoring = 1'b0;
      end
    end
  endtask

  // =========================================================================
  // Records behind a stalled port
  // =========================================================================
  // pay_ready stays 0 until two ID records wait in the lane, one in the
  // output queues and one in the other buffer, then follows a seeded
  // pattern. Four records must arrive whole, and from the second on each
  // timestamp must be PERIOD_SAMPLES after the one before, since the
  // stream repeats.

  bit [15:0] ready_pattern = 16'hACE1;
  bit        random_ready  = 1'b0;

  always @(posedge clk_lc) begin
    if (random_ready) begin
      #1;
      ready_pattern = {ready_pattern[14:0], ready_pattern[15] ^ ready_pattern[13] ^ ready_pattern[12] ^ ready_pattern[10]};
      pay_ready = ready_pattern[0] | ready_pattern[3];
    end
  end

  task automatic run_stall();
    int previous;
    ready_pattern = 16'(seed * 40503 + 1);
    stream_on    = 1'b0;
    stream_shift = 0;
    family_reset(0);
    stream_on  = 1'b1;
    monitoring = 1'b1;
    record_count = 0;
    @(posedge clk_lc);
    #1 pay_ready = 1'b0;
    commit(1'b1, THRESHOLD);
    #(first_code_ns() + real'(PERIOD_SAMPLES) * 4.0 * period_ns);
    if (record_count != 0) fail("a record moved while pay_ready was 0");
    random_ready = 1'b1;
    previous = 0;
    for (int number = 1; number <= 4; number++) begin
      wait_records(number, real'(PERIOD_SAMPLES) * 4.0 * period_ns * 2.0);
      if (record_count < number) break;
      check_id_record(number);
      $display("record %0d: timestamp %0d, AGE %0d, trailer %08h", number, last_timestamp, last_age, last_trailer);
      if (number > 2 && int'(last_timestamp) - previous != PERIOD_SAMPLES) begin
        fail($sformatf("record %0d timestamp %0d samples after the one before, %0d expected",
                       number, int'(last_timestamp) - previous, PERIOD_SAMPLES));
      end
      previous = int'(last_timestamp);
    end
    random_ready = 1'b0;
    pay_ready = 1'b1;
    monitoring = 1'b0;
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin : watchdog
    #(4.0e6);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin : steps
    #(RESET_NS);
    rst_lc_n = 1'b1;
    case (test_name)
      "reset_phase": run_reset_phase();
      "stall":       run_stall();
      default:       fail({"unknown test ", test_name});
    endcase
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
