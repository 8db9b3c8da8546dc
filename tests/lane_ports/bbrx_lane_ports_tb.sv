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
  // AGE starts 22 units before the edge at which the count takes the
  // timestamp, where a count from the family reset's release would take it
  localparam real      COUNT_START_UNITS = 22.0;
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
    $display("BENCH ERROR %.1f ns: %s", $realtime, text);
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
  // of the repeated period, or 0 before the stream starts. The packet
  // stream instead gives air sample g, and 0 past its end.

  longint edge_index   = -1;
  realtime edge0_time  = 0.0;
  longint first_taken  = 0;
  int     stream_shift = 0;
  bit     stream_on    = 1'b0;
  bit     air_on       = 1'b0;
  int     air_i [];
  int     air_q [];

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
    if (smp_valid && air_on && next_edge >= first_taken) begin
      sample = (next_edge - first_taken) / 4;
      if (sample < air_i.size()) begin
        smp_i = 12'(air_i[sample]);
        smp_q = 12'(air_q[sample]);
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
  task automatic commit(bit id_mode, int threshold, logic [7:0] uap = '0, logic [6:0] whiten_init = '0);
    logic [31:0] link;
    int waited;
    link = '0;
    link[7:0]   = uap;
    link[14:8]  = whiten_init;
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

  typedef struct {
    logic [31:0] header;
    logic [31:0] timestamp;
    logic [31:0] age;
    logic [31:0] trailer;
    logic [31:0] payload [$];
    realtime     header_time;
  } record_t;

  record_t     delivered [$];
  logic [31:0] open_early [$];
  logic [31:0] full_timestamps [$];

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
        keep_record();
        record_words.delete();
        record_count++;
      end
    end
  end

  // Every early record must be followed by a full record with its
  // timestamp, and no early record may follow the full record of its
  // packet. A full record may come without an early record, since the lane
  // holds only one.
  function automatic void keep_record();
    record_t record;
    int      found [$];
    record.header      = last_header;
    record.timestamp   = last_timestamp;
    record.age         = last_age;
    record.trailer     = last_trailer;
    record.header_time = last_header_time;
    for (int k = 3; k < last_length - 1; k++) record.payload.push_back(record_words[k]);
    delivered.push_back(record);
    if (last_header[17]) return;
    if (last_header[16]) begin
      found = full_timestamps.find_first_index(item) with (item == last_timestamp);
      if (found.size() != 0) fail($sformatf("early record with timestamp %0d after its full record", last_timestamp));
      open_early.push_back(last_timestamp);
    end else begin
      found = open_early.find_first_index(item) with (item == last_timestamp);
      if (found.size() != 0) open_early.delete(found[0]);
      full_timestamps.push_back(last_timestamp);
    end
  endfunction

  function automatic void check_pairs();
    foreach (open_early[k]) begin
      fail($sformatf("early record with timestamp %0d has no full record by the end of the run", open_early[k]));
    end
  endfunction

  // AGE is taken against the clk_lane edge at which the sample count
  // reached the timestamp, one edge after the port register took that
  // sample, and ends one clk_lc cycle after the header moved, the output
  // merge's fixed cycle.
  function automatic void check_age(string name, logic [31:0] timestamp, logic [31:0] age, realtime header_time);
    longint count_edge;
    real    true_age;
    count_edge = first_taken + 4 * (longint'(timestamp) - 1) + 1;
    true_age   = (header_time + lc_period - edge_time(count_edge)) / lc_period + COUNT_START_UNITS;
    if (real'(age) > true_age + AGE_TOLERANCE || real'(age) < true_age - AGE_TOLERANCE) begin
      fail($sformatf("%s AGE %0d against %.1f units", name, age, true_age));
    end
  endfunction

  // An ID record is header 0x00020000, timestamp, AGE and a trailer with
  // LANE_GAIN and CORR_PEAK alone.
  task automatic check_id_record(int number);
    if (last_length != 4) fail($sformatf("record %0d has %0d words, an ID record has 4", number, last_length));
    if (last_header !== 32'h0002_0000) fail($sformatf("record %0d header %08h, not an ID record", number, last_header));
    if (last_trailer[31:16] !== '0 || last_trailer[7] !== 1'b0) begin
      fail($sformatf("record %0d trailer %08h has bits outside LANE_GAIN and CORR_PEAK", number, last_trailer));
    end
    if (last_trailer[6:0] < THRESHOLD || last_trailer[6:0] > 64) begin
      fail($sformatf("record %0d CORR_PEAK %0d outside %0d to 64", number, last_trailer[6:0], THRESHOLD));
    end
    check_age($sformatf("record %0d", number), last_timestamp, last_age, last_header_time);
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
  // Packet coding
  // =========================================================================
  // Bit queues hold bits in the order sent. The error check registers are
  // in Galois form with position k holding the coefficient of D^k, and
  // their remainder is sent from the top position down.

  function automatic void append_bits(ref bit bits [$], input logic [31:0] value, input int width);
    for (int k = 0; k < width; k++) bits.push_back(value[k]);
  endfunction

  function automatic void append_remainder(ref bit bits [$], input int first, input int degree,
                                           input logic [15:0] taps, input logic [15:0] state);
    logic [15:0] register;
    logic [15:0] mask;
    bit          feedback;
    int          last;
    mask     = 16'((17'd1 << degree) - 17'd1);
    register = state;
    last     = bits.size();
    for (int k = first; k < last; k++) begin
      feedback = bits[k] ^ register[degree - 1];
      register = ((register << 1) | 16'(feedback)) & mask;
      if (feedback) register ^= taps;
    end
    for (int k = degree - 1; k >= 0; k--) bits.push_back(register[k]);
  endfunction

  function automatic void whiten(ref bit bits [$], input int first, ref logic [6:0] state);
    for (int k = first; k < bits.size(); k++) begin
      bits[k] ^= state[6];
      state = {state[5:4], state[3] ^ state[6], state[2:0], state[6]};
    end
  endfunction

  // =========================================================================
  // Dropped packet and its early record
  // =========================================================================
  // DH1, POLL, DM1 and DH1 on a clean channel. pay_ready falls before the
  // first DH1 ends, so its full record and the POLL fill both buffers, and
  // the DM1 is dropped although its header passes. pay_ready returns after
  // the DM1, and the last DH1 finds both buffers free and reports OVERRUN.

  localparam int          PACKETS          = 4;
  localparam real         PACKET_AMPLITUDE = 300.0;
  localparam logic [7:0]  LINK_UAP         = 8'h9D;
  localparam logic [6:0]  LINK_WHITEN      = 7'h4B;
  localparam logic [2:0]  LINK_LT_ADDR     = 3'd5;
  localparam int          LEAD_US          = 50;
  localparam int          TAIL_US          = 60;
  localparam int          SYNC_SAMPLES     = 68 * 16;
  localparam int          DETECT_SAMPLES   = 200;
  localparam logic [31:0] CRC_OK           = 32'h8000_0000;
  localparam logic [31:0] CRC_PRESENT      = 32'h4000_0000;
  localparam logic [31:0] OVERRUN          = 32'h2000_0000;

  int          packet_type      [PACKETS] = '{4, 1, 3, 4};
  int          packet_stored    [PACKETS] = '{28, 0, 10, 10};
  int          packet_gap_us    [PACKETS] = '{LEAD_US, 30, 30, 300};
  bit          packet_dropped   [PACKETS] = '{0, 0, 1, 0};
  logic [31:0] packet_status    [PACKETS] = '{CRC_OK | CRC_PRESENT, 0, CRC_OK | CRC_PRESENT,
                                              CRC_OK | CRC_PRESENT | OVERRUN};
  logic [2:0]  packet_flags     [PACKETS];
  logic [7:0]  packet_bytes     [PACKETS][28];
  logic [31:0] packet_header    [PACKETS];
  int          packet_start     [PACKETS];
  int          packet_end       [PACKETS];

  // Air bits of packet p: access code, header with HEC, whitened and sent
  // with FEC 1/3, then any payload header, body and CRC, whitened on from
  // the header, with FEC 2/3 for DM1
  function automatic void packet_air(int p, ref bit air [$]);
    bit          plain [$];
    logic [6:0]  state;
    logic [9:0]  fields;
    bit          block [$];
    for (int k = 0; k < 4; k++) air.push_back(SYNC_WORD[0] ? ~k[0] : k[0]);
    append_bits(air, SYNC_WORD[31:0], 32);
    append_bits(air, SYNC_WORD[63:32], 32);
    for (int k = 0; k < 4; k++) air.push_back(SYNC_WORD[63] ? k[0] : ~k[0]);

    fields = {packet_flags[p][0], packet_flags[p][1], packet_flags[p][2], 4'(packet_type[p]), LINK_LT_ADDR};
    append_bits(plain, 32'(fields), 10);
    append_remainder(plain, 0, 8, 16'h00A6, 16'(LINK_UAP));
    state = LINK_WHITEN;
    whiten(plain, 0, state);
    foreach (plain[k]) repeat (3) air.push_back(plain[k]);
    if (packet_stored[p] == 0) return;

    plain.delete();
    for (int b = 0; b < packet_stored[p]; b++) append_bits(plain, 32'(packet_bytes[p][b]), 8);
    append_remainder(plain, 0, 16, 16'h1020, 16'(LINK_UAP));
    whiten(plain, 0, state);
    if (packet_type[p] != 3) begin
      foreach (plain[k]) air.push_back(plain[k]);
      return;
    end
    while (plain.size() % 10 != 0) plain.push_back(1'b0);
    for (int first = 0; first < plain.size(); first += 10) begin
      block.delete();
      for (int k = first; k < first + 10; k++) block.push_back(plain[k]);
      append_remainder(block, 0, 5, 16'h0014, 16'h0000);
      foreach (block[k]) air.push_back(block[k]);
    end
  endfunction

  // GFSK at 16 samples a symbol as in the repeated stream. The carrier
  // ramps up over 2 us ending 2 us before the first bit, and down over
  // 2 us starting 2 us after the last.
  function automatic void modulate(bit air [$], int start);
    real phase;
    real shaped;
    real envelope;
    int  finish;
    finish = start + 16 * air.size();
    phase  = 0.3;
    for (int n = start - 64; n < finish + 64; n++) begin
      shaped = 0.0;
      for (int k = (n - start - 64) / 16 - 1; k <= (n - start + 48) / 16 + 1; k++) begin
        int tap;
        tap = n - start - 16 * k + 48;
        if (k >= 0 && k < air.size() && tap >= 0 && tap < 112) shaped += (air[k] ? 1.0 : -1.0) * pulse[tap];
      end
      phase += 2.0 * PI * 0.01 * shaped;
      if (n < start - 32) envelope = 0.5 - 0.5 * $cos(PI * real'(n - start + 64) / 32.0);
      else if (n >= finish + 32) envelope = 0.5 + 0.5 * $cos(PI * real'(n - finish - 32) / 32.0);
      else envelope = 1.0;
      air_i[n] = int'(PACKET_AMPLITUDE * envelope * $cos(phase));
      air_q[n] = int'(PACKET_AMPLITUDE * envelope * $sin(phase));
    end
  endfunction

  task automatic build_packets();
    bit air [$];
    int position;
    position = 0;
    for (int p = 0; p < PACKETS; p++) begin
      packet_flags[p] = {1'b1, p[0], p[1]};
      packet_bytes[p][0] = {5'(packet_stored[p] - 1), 1'b1, 2'd2};
      for (int b = 1; b < 28; b++) packet_bytes[p][b] = 8'(37 * b + 91 * p + 5);
      packet_header[p] = {4'b0001, 4'(packet_type[p]), LINK_LT_ADDR, packet_flags[p], 18'd0};
      air.delete();
      packet_air(p, air);
      packet_start[p] = position + 16 * packet_gap_us[p];
      packet_end[p]   = packet_start[p] + 16 * air.size();
      position        = packet_end[p];
      if (p == PACKETS - 1) begin
        air_i = new[position + 16 * TAIL_US];
        air_q = new[position + 16 * TAIL_US];
        foreach (air_i[n]) begin
          air_i[n] = 0;
          air_q[n] = 0;
        end
      end
    end
    for (int p = 0; p < PACKETS; p++) begin
      air.delete();
      packet_air(p, air);
      modulate(air, packet_start[p]);
    end
  endtask

  function automatic realtime sample_time(int index);
    return edge_time(first_taken + 4 * longint'(index));
  endfunction

  // The packet whose sync word ended up to DETECT_SAMPLES before the
  // timestamp, or -1
  function automatic int packet_of(logic [31:0] timestamp);
    int sync_count;
    for (int p = 0; p < PACKETS; p++) begin
      sync_count = packet_start[p] + SYNC_SAMPLES;
      if (int'(timestamp) >= sync_count && int'(timestamp) < sync_count + DETECT_SAMPLES) return p;
    end
    return -1;
  endfunction

  // pay_ready changes just after a clk_lc edge, as the seeded pattern does
  task automatic set_ready_at(realtime when, logic value);
    if (when > $realtime) #(when - $realtime);
    @(posedge clk_lc);
    #1 pay_ready = value;
  endtask

  function automatic string record_name(int p, bit early);
    string kind;
    if (early) kind = "early";
    else kind = "full";
    if (p < 0) return {kind, " record of no sent packet"};
    return $sformatf("%s record of packet %0d", kind, p);
  endfunction

  task automatic run_drop_early();
    int          expected_packet [$];
    bit          expected_early [$];
    int          p;
    int          next;
    bit          early;
    int          words;
    int          delay;
    int          first_delay;
    logic [31:0] header;
    logic [31:0] expected;
    logic [15:0] status;
    logic [31:0] word;

    build_packets();
    for (int k = 0; k < PACKETS; k++) begin
      if (packet_dropped[k]) continue;
      if (packet_stored[k] != 0) begin
        expected_packet.push_back(k);
        expected_early.push_back(1'b1);
      end
      expected_packet.push_back(k);
      expected_early.push_back(1'b0);
    end

    stream_on    = 1'b0;
    air_on       = 1'b0;
    stream_shift = 0;
    family_reset(0);
    air_on       = 1'b1;
    monitoring   = 1'b1;
    record_count = 0;
    delivered.delete();
    fork
      begin
        set_ready_at(sample_time(packet_end[0]) - 6250.0, 1'b0);
        set_ready_at(sample_time(packet_end[2]) + 18750.0, 1'b1);
      end
    join_none
    commit(1'b0, THRESHOLD, LINK_UAP, LINK_WHITEN);
    #(sample_time(air_i.size()) - $realtime);
    monitoring = 1'b0;

    // Records against the expected sequence
    next        = 0;
    first_delay = -1;
    foreach (delivered[n]) begin
      header = delivered[n].header;
      early  = header[16];
      p      = packet_of(delivered[n].timestamp);
      $display("record %0d: %s, header %08h, timestamp %0d, AGE %0d, trailer %08h",
               n + 1, record_name(p, early), header, delivered[n].timestamp, delivered[n].age, delivered[n].trailer);
      if (p >= 0 && packet_dropped[p]) begin
        fail($sformatf("record %0d: %s, which the lane dropped for want of a buffer", n + 1, record_name(p, early)));
        continue;
      end
      if (next >= expected_packet.size()) begin
        fail($sformatf("record %0d: %s, after the %0d expected records", n + 1, record_name(p, early), expected_packet.size()));
        continue;
      end
      if (p != expected_packet[next] || early != expected_early[next]) begin
        fail($sformatf("record %0d: %s, expected the %s", n + 1, record_name(p, early),
                       record_name(expected_packet[next], expected_early[next])));
        next++;
        continue;
      end
      next++;

      // Header, payload and trailer
      expected = packet_header[p] | (early ? 32'h0001_0000 : 32'(packet_stored[p]));
      status   = early ? 16'h0000 : packet_status[p][31:16];
      words    = early ? 0 : (packet_stored[p] + 3) / 4;
      if (header !== expected) fail($sformatf("record %0d: header %08h, %08h expected", n + 1, header, expected));
      if (delivered[n].payload.size() != words) begin
        fail($sformatf("record %0d: %0d payload words, %0d expected", n + 1, delivered[n].payload.size(), words));
      end else begin
        for (int w = 0; w < words; w++) begin
          for (int b = 0; b < 4; b++) word[8 * b +: 8] = (4 * w + b < packet_stored[p]) ? packet_bytes[p][4 * w + b] : 8'h00;
          if (delivered[n].payload[w] !== word) begin
            fail($sformatf("record %0d: payload word %0d %08h, %08h expected", n + 1, w, delivered[n].payload[w], word));
          end
        end
      end
      if (delivered[n].trailer[31:16] !== status || delivered[n].trailer[7] !== 1'b0) begin
        fail($sformatf("record %0d: trailer %08h, bits 31:16 %04h expected", n + 1, delivered[n].trailer, status));
      end
      if (delivered[n].trailer[6:0] < THRESHOLD || delivered[n].trailer[6:0] > 64) begin
        fail($sformatf("record %0d: CORR_PEAK %0d outside %0d to 64", n + 1, delivered[n].trailer[6:0], THRESHOLD));
      end

      // Every packet is detected at the same delay after its sync word,
      // within the filter's decimation
      delay = int'(delivered[n].timestamp) - packet_start[p] - SYNC_SAMPLES;
      if (first_delay < 0) first_delay = delay;
      if (delay > first_delay + 2 || delay < first_delay - 2) begin
        fail($sformatf("record %0d: detected %0d samples after the sync word, %0d for the first record", n + 1, delay, first_delay));
      end
      check_age($sformatf("record %0d", n + 1), delivered[n].timestamp, delivered[n].age, delivered[n].header_time);
    end
    if (next < expected_packet.size()) begin
      fail($sformatf("%0d expected records delivered of %0d, the first missing one the %s", next,
                     expected_packet.size(), record_name(expected_packet[next], expected_early[next])));
    end
    air_on = 1'b0;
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
      "drop_early":  run_drop_early();
      default:       fail({"unknown test ", test_name});
    endcase
    check_pairs();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
