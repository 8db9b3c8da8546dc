// ---------------------------------------------------------------------------
// payload_buffer_tb.sv : payload buffer bench with decoder stub
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module payload_buffer_tb;

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  localparam realtime LANE_PERIOD = 15.625;
  localparam realtime LC_PERIOD   = 20.833;
  localparam realtime RESET_TIME  = 250.0;
  localparam logic [31:0] CUT_BIT = 32'h0800_0000;

  logic clk_lane = 1'b0;
  logic clk_lc   = 1'b0;
  logic rst_rf_n = 1'b0;
  logic rst_lc_n = 1'b0;

  // clk_lane is high for half a clk_rf period, as the gate gives it
  always begin
    #(LANE_PERIOD * 0.75);
    clk_lane = 1'b1;
    #(LANE_PERIOD * 0.25);
    clk_lane = 1'b0;
  end

  always #(LC_PERIOD / 2.0) clk_lc = ~clk_lc;

  logic rst_write_n;
  logic rst_read_n;
  logic link_clear;
  logic family_clear;

  bbrx_reset_sync u_write_reset (
    .clk       (clk_lane),
    .rst_in_n  (rst_rf_n),
    .test_mode (1'b0),
    .rst_out_n (rst_write_n)
  );

  bbrx_reset_sync u_read_reset (
    .clk       (clk_lc),
    .rst_in_n  (rst_lc_n),
    .test_mode (1'b0),
    .rst_out_n (rst_read_n)
  );

  bbrx_reset_clear u_link_clear (
    .clk       (clk_lane),
    .rst_in_n  (rst_lc_n),
    .clear     (link_clear)
  );

  bbrx_reset_clear u_family_clear (
    .clk       (clk_lc),
    .rst_in_n  (rst_rf_n),
    .clear     (family_clear)
  );

  // =========================================================================
  // Device
  // =========================================================================

  logic        dec_start      = 1'b0;
  logic        dec_word_valid = 1'b0;
  logic [31:0] dec_word       = '0;
  logic        dec_done       = 1'b0;
  logic [31:0] dec_header     = '0;
  logic [31:0] dec_timestamp  = '0;
  logic [31:0] dec_status     = '0;
  logic        pay_valid;
  logic        pay_ready      = 1'b0;
  logic [31:0] pay_data;
  logic        pay_last;

  bbrx_payload_buffer dut (
    .clk_lane       (clk_lane),
    .rst_write_n    (rst_write_n),
    .link_clear     (link_clear),
    .dec_start      (dec_start),
    .dec_word_valid (dec_word_valid),
    .dec_word       (dec_word),
    .dec_done       (dec_done),
    .dec_header     (dec_header),
    .dec_timestamp  (dec_timestamp),
    .dec_status     (dec_status),
    .clk_lc         (clk_lc),
    .rst_read_n     (rst_read_n),
    .family_clear   (family_clear),
    .pay_valid      (pay_valid),
    .pay_ready      (pay_ready),
    .pay_data       (pay_data),
    .pay_last       (pay_last)
  );

  // =========================================================================
  // Packet contents
  // =========================================================================
  // The header carries the packet number in bits 29:17, so the checker can
  // recompute every word of whatever packet arrives.

  function automatic logic [31:0] header_of(int number, int length);
    return {2'b00, 13'(number), 6'd0, 11'(length)};
  endfunction

  function automatic logic [31:0] word_of(int number, int index);
    logic [31:0] value;
    value = 32'(number) * 32'h9E37_79B1 ^ 32'(index) * 32'h85EB_CA77 ^ 32'h1357_9BDF;
    return (value == '0) ? 32'h1 : value;
  endfunction

  function automatic logic [31:0] status_of(int number);
    return (32'(number) * 32'h2545_F491 | 32'h8000_0000) & ~32'h2800_0000;
  endfunction

  function automatic logic [31:0] timestamp_of(int number);
    return 32'(number) * 32'd1000 + 32'd7;
  endfunction

  // =========================================================================
  // Decoder stub
  // =========================================================================
  // The stub belongs to the family domain, so it stops at once when
  // rst_rf_n is asserted.

  int word_gap   = 0;
  int packet_gap = 0;
  int errors   = 0;
  int extra_words = 0;

  // Inputs change 1 ns after the clock edge, clear of every register's
  // sampling in the simulator.
  task automatic lane_cycles(int count);
    repeat (count) begin
      @(posedge clk_lane);
      #1;
    end
  endtask

  task automatic send_packet(int number, int length);
    int words;
    words = (length + 3) / 4 + extra_words;
    if (!rst_rf_n) return;
    dec_start = 1'b1;
    lane_cycles(1);
    dec_start = 1'b0;
    for (int index = 0; index < words; index++) begin
      if (!rst_rf_n) begin
        dec_word_valid = 1'b0;
        return;
      end
      dec_word_valid = 1'b1;
      dec_word       = word_of(number, index);
      lane_cycles(1);
      dec_word_valid = 1'b0;
      if (word_gap > 0) lane_cycles(word_gap);
    end
    if (!rst_rf_n) return;
    dec_done      = 1'b1;
    dec_header    = header_of(number, length);
    dec_timestamp = timestamp_of(number);
    dec_status    = status_of(number);
    lane_cycles(1);
    dec_done = 1'b0;
    lane_cycles(packet_gap);
  endtask

  // =========================================================================
  // Receiver and checker
  // =========================================================================

  typedef struct {
    int number;
    bit cut;
    bit overrun;
  } record_t;

  record_t     delivered[$];
  int          ready_percent = 100;
  int          take_left     = -1;
  logic [31:0] words[$];
  int          last_number = -1;
  logic        held_valid  = 1'b0;
  logic [32:0] held_word;

  // Ready changes just after the rising edge, and words are judged at the
  // falling edge, where both sides are settled for the next rising edge.
  always @(posedge clk_lc) begin
    #1;
    if (take_left >= 0) begin
      pay_ready = (take_left > 0);
    end else if (ready_percent >= 100) begin
      pay_ready = 1'b1;
    end else if (ready_percent <= 0) begin
      pay_ready = 1'b0;
    end else begin
      pay_ready = ($urandom_range(99) < ready_percent);
    end
  end

  // Valid/ready rule: a word offered and not taken stays unchanged
  always @(negedge clk_lc) begin
    if (rst_read_n && held_valid && !(pay_valid && {pay_last, pay_data} == held_word)) begin
      $display("ERROR %0t: offered word changed before it was taken", $time);
      errors++;
    end
    held_valid <= pay_valid & ~pay_ready & rst_lc_n;
    held_word  <= {pay_last, pay_data};
  end

  always @(negedge clk_lc) begin
    if (!rst_read_n) begin
      words.delete();
    end else if (pay_valid && pay_ready) begin
      if (take_left > 0) take_left--;
      words.push_back(pay_data);
      if (pay_last) begin
        check_packet();
        words.delete();
      end
    end
  end

  function automatic void fail(string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endfunction

  function automatic void check_packet();
    int      number;
    int      length;
    int      payload;
    bit      cut;
    record_t record;
    number  = int'(words[0][29:17]);
    length  = int'(words[0][10:0]);
    payload = (length + 3) / 4;
    if (words[0][16:11] != '0 || words[0][31:30] != '0) begin
      fail($sformatf("header %08x malformed", words[0]));
      return;
    end
    if (words.size() != payload + 3) begin
      fail($sformatf("packet %0d has %0d words, expected %0d", number, words.size(), payload + 3));
      return;
    end
    if (number <= last_number) begin
      fail($sformatf("packet %0d after packet %0d", number, last_number));
    end
    last_number = number;
    cut = words[payload + 2][27];
    if (!cut) begin
      if (words[1] != timestamp_of(number)) begin
        fail($sformatf("packet %0d timestamp %08x", number, words[1]));
      end
      for (int index = 0; index < payload; index++) begin
        if (words[index + 2] != word_of(number, index)) begin
          fail($sformatf("packet %0d word %0d is %08x, expected %08x", number, index,
                         words[index + 2], word_of(number, index)));
        end
      end
      if ((words[payload + 2] & ~32'h2000_0000) != status_of(number)) begin
        fail($sformatf("packet %0d trailer %08x", number, words[payload + 2]));
      end
    end else begin
      // The cut packet's buffer stays owned, so every word is the stored one
      if (words[1] != timestamp_of(number)) begin
        fail($sformatf("cut packet %0d timestamp %08x", number, words[1]));
      end
      for (int index = 0; index < payload; index++) begin
        if (words[index + 2] != word_of(number, index)) begin
          fail($sformatf("cut packet %0d word %0d is %08x, expected %08x", number, index,
                         words[index + 2], word_of(number, index)));
        end
      end
      if ((words[payload + 2] & ~32'h2000_0000) != (status_of(number) | CUT_BIT)) begin
        fail($sformatf("cut packet %0d trailer %08x, expected %08x", number,
                       words[payload + 2], status_of(number) | CUT_BIT));
      end
    end
    record.number  = number;
    record.cut     = cut;
    record.overrun = words[payload + 2][29];
    delivered.push_back(record);
  endfunction

  // =========================================================================
  // Scenario helpers
  // =========================================================================

  int next_number = 1;

  function automatic int new_number();
    next_number++;
    return next_number - 1;
  endfunction

  // Arguments are copied once, since the simulator may evaluate a call's
  // argument again at each use inside a task with delays.
  task automatic send_next(int length);
    int number;
    int size;
    size   = length;
    number = new_number();
    send_packet(number, size);
  endtask

  // The bench looks only at the ports, so that it also runs on a netlist.
  // A packet reaches the port within eight clk_lc cycles of its handoff.
  task automatic wait_quiet(int cycles);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
      @(negedge clk_lc);
      quiet = pay_valid ? 0 : quiet + 1;
    end
  endtask

  task automatic pulse_reset(bit family, bit link);
    if (family) rst_rf_n = 1'b0;
    if (link)   rst_lc_n = 1'b0;
    #(RESET_TIME);
    rst_rf_n = 1'b1;
    rst_lc_n = 1'b1;
  endtask

  task automatic expect_delivered(int numbers[$], bit cuts[$], bit overruns[$]);
    if (delivered.size() != numbers.size()) begin
      fail($sformatf("%0d packets delivered, expected %0d", delivered.size(), numbers.size()));
    end
    foreach (delivered[index]) begin
      if (index >= numbers.size()) break;
      if (delivered[index].number != numbers[index]) begin
        fail($sformatf("delivery %0d is packet %0d, expected %0d", index,
                       delivered[index].number, numbers[index]));
      end
      if (delivered[index].cut != cuts[index]) begin
        fail($sformatf("packet %0d cut flag %0d", delivered[index].number, delivered[index].cut));
      end
      if (delivered[index].overrun != overruns[index]) begin
        fail($sformatf("packet %0d overrun flag %0d", delivered[index].number,
                       delivered[index].overrun));
      end
    end
    delivered.delete();
  endtask

  // Wait for the write side to leave reset, then act in its first cycle
  task automatic after_write_reset();
    wait (rst_write_n === 1'b1 && link_clear === 1'b0);
    #1;
  endtask

  // =========================================================================
  // Scenarios
  // =========================================================================

  task automatic back_to_back();
    int numbers[$];
    bit flags[$];
    int lengths[$] = '{0, 1, 4, 5, 17, 1023, 339, 1022, 28, 2, 1020, 85};
    // A full buffer is read out in about 7 us at 80% ready, so a gap of
    // 7.5 us between packets drops none. Any gap on air is far longer.
    packet_gap    = 480;
    word_gap      = 1;
    ready_percent = 80;
    foreach (lengths[index]) begin
      numbers.push_back(next_number);
      flags.push_back(1'b0);
      send_next(lengths[index]);
    end
    for (int index = 0; index < 12; index++) begin
      numbers.push_back(next_number);
      flags.push_back(1'b0);
      send_next($urandom_range(1023));
    end
    wait_quiet(40);
    packet_gap = 0;
    expect_delivered(numbers, flags, flags);
  endtask

  task automatic overrun();
    int first;
    word_gap      = 0;
    ready_percent = 0;
    first = next_number;
    send_next(40);
    send_next(1023);
    lane_cycles(10);
    send_next(12);
    lane_cycles(10);
    ready_percent = 100;
    wait_quiet(40);
    send_next(8);
    send_next(9);
    wait_quiet(40);
    expect_delivered('{first, first + 1, first + 3, first + 4}, '{0, 0, 0, 0}, '{0, 0, 1, 0});
  endtask

  task automatic full_buffers();
    int first;
    word_gap      = 0;
    ready_percent = 50;
    first = next_number;
    send_next(1023);
    send_next(1023);
    wait_quiet(40);
    send_next(1021);
    wait_quiet(40);
    expect_delivered('{first, first + 1, first + 2}, '{0, 0, 0}, '{0, 0, 0});
  endtask

  // Family reset while the first packet waits at the port and the second
  // in the other buffer. The next packet then overwrites the first one's
  // buffer before the port takes anything.
  task automatic family_reset_waiting();
    int first;
    word_gap      = 0;
    ready_percent = 0;
    first = next_number;
    send_next(300);
    send_next(120);
    lane_cycles(20);
    pulse_reset(1, 0);
    next_number++;
    after_write_reset();
    send_next(600);
    lane_cycles(20);
    ready_percent = 100;
    wait_quiet(40);
    expect_delivered('{first, first + 3}, '{1, 0}, '{0, 0});
  endtask

  // Link controller reset while one packet waits at the port and the next
  // is being written
  task automatic link_reset_waiting();
    int first;
    word_gap      = 1;
    ready_percent = 0;
    first = next_number;
    send_next(200);
    fork
      send_next(400);
      begin
        lane_cycles(100);
        pulse_reset(0, 1);
      end
    join
    after_write_reset();
    word_gap      = 0;
    ready_percent = 100;
    send_next(64);
    send_next(3);
    wait_quiet(40);
    expect_delivered('{first + 2, first + 3}, '{0, 0}, '{0, 0});
  endtask

  // Link controller reset while both buffers wait
  task automatic link_reset_full();
    int first;
    word_gap      = 0;
    ready_percent = 0;
    first = next_number;
    send_next(50);
    send_next(60);
    lane_cycles(20);
    pulse_reset(0, 1);
    after_write_reset();
    ready_percent = 70;
    send_next(70);
    wait_quiet(40);
    expect_delivered('{first + 2}, '{0}, '{0});
  endtask

  // Resets at random times in random traffic, judged by the checker's
  // rules alone, then one clean packet that must arrive
  task automatic random_resets(int rounds);
    int last;
    for (int round = 0; round < rounds; round++) begin
      word_gap      = $urandom_range(2);
      ready_percent = $urandom_range(100);
      fork
        begin
          repeat (3) begin
            send_next($urandom_range(1023));
            if (!rst_rf_n) @(posedge rst_rf_n);
          end
        end
        begin
          #($urandom_range(20000) * 1.0);
          case ($urandom_range(2))
            0: pulse_reset(1, 0);
            1: pulse_reset(0, 1);
            default: pulse_reset(1, 1);
          endcase
        end
      join
      after_write_reset();
    end
    ready_percent = 100;
    wait_quiet(40);
    delivered.delete();
    last = next_number;
    send_next(77);
    wait_quiet(40);
    expect_delivered('{last}, '{0}, '{0});
  endtask

  // A reset at each offset from the end of a packet through its handoff,
  // readout and the buffer's return. Afterwards both buffers must be free
  // on both sides: two packets wait, the third is dropped, and the next one
  // carries OVERRUN.
  task automatic handoff_sweep(int steps, realtime step);
    int first;
    int kind;
    int whole;
    int cut;
    int lost;
    whole = 0;
    cut   = 0;
    lost  = 0;
    for (int offset = 0; offset < steps; offset++) begin
      kind          = offset % 3;
      word_gap      = 0;
      ready_percent = 100;
      send_next(16);
      fork
        begin
          #(offset * step);
          pulse_reset(kind != 1, kind != 0);
        end
      join_none
      #(offset * step + RESET_TIME + 1.0);
      after_write_reset();
      wait_quiet(20);
      if (delivered.size() == 0) begin
        lost++;
      end else if (delivered[0].cut) begin
        cut++;
      end else begin
        whole++;
      end
      delivered.delete();
      ready_percent = 0;
      first = next_number;
      send_next(20);
      send_next(24);
      send_next(28);
      lane_cycles(20);
      ready_percent = 100;
      wait_quiet(20);
      send_next(32);
      wait_quiet(20);
      expect_delivered('{first, first + 1, first + 3}, '{0, 0, 0}, '{0, 0, 1});
    end
    $display("handoff sweep: %0d offsets, packet delivered %0d, cut %0d, discarded %0d",
             steps, whole, cut, lost);
  endtask

  // A 1,023-byte packet is read out up to its 100th word and the port
  // stalls. rst_rf_n is pulsed alone for the specification's minimum
  // length, the set transfer after the new commit is given its bench time
  // of 135 ns, and a 17-byte packet arrives. The cut packet must keep its
  // stated length and stored words, and the new packet must follow intact.
  task automatic stalled_cut(int buffer);
    int earlier;
    int first;
    word_gap      = 0;
    ready_percent = 100;
    earlier = next_number;
    if (buffer == 1) begin
      send_next(8);
      wait_quiet(40);
    end
    take_left = 100;
    first = next_number;
    send_next(1023);
    wait (take_left == 0);
    repeat (20) @(negedge clk_lc);
    pulse_reset(1, 0);
    after_write_reset();
    #135.0;
    lane_cycles(1);
    send_next(17);
    lane_cycles(200);
    take_left     = -1;
    ready_percent = 100;
    wait_quiet(40);
    if (buffer == 1) begin
      expect_delivered('{earlier, first, first + 1}, '{0, 1, 0}, '{0, 0, 0});
    end else begin
      expect_delivered('{first, first + 1}, '{1, 0}, '{0, 0});
    end
  endtask

  // Decoder offers a 257th word: the buffer must drop it, and the
  // assertion must report it
  task automatic too_many_words();
    word_gap    = 0;
    extra_words = 2;
    send_next(1023);
    extra_words = 0;
    wait_quiet(40);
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
    after_write_reset();
    lane_cycles(4);
    if (test == "all" || test == "back_to_back") back_to_back();
    if (test == "all" || test == "overrun") overrun();
    if (test == "all" || test == "full_buffers") full_buffers();
    if (test == "all" || test == "family_reset") family_reset_waiting();
    if (test == "all" || test == "link_reset") begin
      link_reset_waiting();
      link_reset_full();
    end
    if (test == "all" || test == "random_resets") random_resets(30);
    if (test == "all" || test == "handoff_sweep") handoff_sweep(240, 1.7);
    if (test == "stalled_cut_buffer0") stalled_cut(0);
    if (test == "stalled_cut_buffer1") stalled_cut(1);
    if (test == "too_many_words") too_many_words();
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
