// ---------------------------------------------------------------------------
// record_age_tb.sv : early records, record order and AGE through the merge
// ---------------------------------------------------------------------------
`timescale 1ns/1fs

module record_age_tb;

  localparam real LANE_HALF_NS   = 7.8125;
  localparam real AGE_UNIT_NS    = 1000.0 / 48.0;
  localparam int  AGE_LIMIT      = 24;
  // AGE starts 22 units before the edge at which the count takes the
  // timestamp, where a count from the family reset's release would take it
  localparam real COUNT_START_UNITS = 22.0;
  localparam real EARLY_LIMIT_NS = 300.0;

  // =========================================================================
  // Clocks and resets
  // =========================================================================
  // clk_lc runs 100 ppm fast for the first half and 100 ppm slow for the
  // second, so AGE must not follow it.
  logic clk_lane = 1'b0;
  logic clk_lc   = 1'b0;
  logic rst_n    = 1'b0;
  real  lc_half_ns = 1000.0 / 48.0 / 2.0 / 1.0001;

  always #(LANE_HALF_NS) clk_lane = ~clk_lane;
  always #(lc_half_ns) clk_lc = ~clk_lc;

  int errors = 0;

  // =========================================================================
  // Sample count, one step every fourth clk_lane cycle
  // =========================================================================
  logic [31:0] sample_count = '0;
  logic [1:0]  phase        = '0;
  real         count_time   = 0.0;

  always @(posedge clk_lane) begin
    phase <= phase + 2'd1;
    if (phase == 2'd3) begin
      sample_count <= sample_count + 32'd1;
      count_time   = $realtime;
    end
  end

  // =========================================================================
  // Devices: four lane record outputs and the merge
  // =========================================================================
  logic [3:0]       early_valid = '0;
  logic [31:0]      early_header [4];
  logic [31:0]      early_timestamp [4];
  logic [31:0]      early_status [4];
  logic [3:0]       buffer_valid = '0;
  logic [3:0]       buffer_ready;
  logic [31:0]      buffer_data [4];
  logic [3:0]       buffer_last = '0;
  logic [3:0]       pay_valid;
  logic [3:0]       pay_ready;
  logic [3:0][31:0] pay_data;
  logic [3:0]       pay_last;
  logic [31:0]      lc_out_data;
  logic             lc_out_valid;
  logic             lc_out_ready = 1'b1;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    bbrx_record_output u_record (
      .clk_lane           (clk_lane),
      .rst_write_n        (rst_n),
      .link_clear         (1'b0),
      .sample_count       (sample_count),
      .early_valid        (early_valid[lane]),
      .early_header_in    (early_header[lane]),
      .early_timestamp_in (early_timestamp[lane]),
      .early_status_in    (early_status[lane]),
      .clk_lc             (clk_lc),
      .rst_read_n         (rst_n),
      .family_clear       (1'b0),
      .buffer_valid       (buffer_valid[lane]),
      .buffer_ready       (buffer_ready[lane]),
      .buffer_data        (buffer_data[lane]),
      .buffer_last        (buffer_last[lane]),
      .pay_valid          (pay_valid[lane]),
      .pay_ready          (pay_ready[lane]),
      .pay_data           (pay_data[lane]),
      .pay_last           (pay_last[lane])
    );
  end

  bbrx_output_merge u_merge (
    .clk_lc       (clk_lc),
    .rst_lc_n     (rst_n),
    .pay_valid    (pay_valid),
    .pay_ready    (pay_ready),
    .pay_data     (pay_data),
    .pay_last     (pay_last),
    .lc_out_data  (lc_out_data),
    .lc_out_valid (lc_out_valid),
    .lc_out_ready (lc_out_ready)
  );

  // =========================================================================
  // Payload buffer stand-ins
  // =========================================================================
  // A full record is offered once the whole packet is in, one word per
  // cycle at most, with gaps, held until taken.
  typedef logic [32:0] word_queue_t [$];

  word_queue_t buffered [4];
  int          buffer_gap_percent = 20;

  for (genvar lane = 0; lane < 4; lane++) begin : g_buffer
    always @(posedge clk_lc) begin
      if (buffer_valid[lane] && buffer_ready[lane]) begin
        void'(buffered[lane].pop_front());
      end
      if (buffer_valid[lane] && !buffer_ready[lane]) begin
        // hold the word
      end else if (buffered[lane].size() > 0 && $urandom_range(99) >= buffer_gap_percent) begin
        buffer_valid[lane] <= 1'b1;
        buffer_data[lane]  <= buffered[lane][0][31:0];
        buffer_last[lane]  <= buffered[lane][0][32];
      end else begin
        buffer_valid[lane] <= 1'b0;
      end
    end
  end

  // =========================================================================
  // Packets
  // =========================================================================
  // The timestamp names a packet within its lane. Expected full records are
  // queued at the hit, early records when their pulse is sent.
  real         hit_time [4][logic [31:0]];
  logic [31:0] full_expected [4][$];
  logic [31:0] early_sent [4][$];
  logic [31:0] early_history [4][$];
  logic [31:0] early_delivered [4][$];
  word_queue_t full_words [4][logic [31:0]];
  logic        full_done [4][logic [31:0]];
  int          early_dropped = 0;
  int          records_pending = 0;
  real         lane_free [4] = '{0.0, 0.0, 0.0, 0.0};
  int          records_checked = 0;
  real         early_worst_ns = 0.0;

  function automatic logic [31:0] full_header(input int lane, input int length);
    return {2'b00, 1'b0, 1'b1, 4'd11, 3'(lane), 5'b00000, 5'b00000, 11'(length)};
  endfunction

  task automatic send_early(input int lane, input logic [31:0] timestamp);
    @(posedge clk_lane);
    early_valid[lane]     <= 1'b1;
    early_header[lane]    <= full_header(lane, 0) | 32'h0001_0000;
    early_timestamp[lane] <= timestamp;
    early_status[lane]    <= 32'h0000_5A3D;
    early_sent[lane].push_back(timestamp);
    early_history[lane].push_back(timestamp);
    @(posedge clk_lane);
    early_pulse[lane] = $realtime;
    early_valid[lane] <= 1'b0;
  endtask

  // kind 0: ID record at the hit, 1: full record with an early record,
  // 2: full record alone
  task automatic packet(input int lane, input int kind, input int length, input real duration_ns,
                        input real early_ns);
    logic [31:0] timestamp;
    word_queue_t words;
    @(posedge clk_lane);
    #0.1;
    timestamp = sample_count;
    hit_time[lane][timestamp] = count_time;
    full_expected[lane].push_back(timestamp);
    full_done[lane][timestamp] = 1'b0;
    if (kind == 0) begin
      words.push_back({1'b0, 32'h0002_0000});
      words.push_back({1'b0, timestamp});
      words.push_back({1'b1, 32'h0000_5A3D});
    end else begin
      words.push_back({1'b0, full_header(lane, length)});
      words.push_back({1'b0, timestamp});
      for (int index = 0; index < (length + 3) / 4; index++) begin
        words.push_back({1'b0, $urandom()});
      end
      words.push_back({1'b1, 32'hC000_5A3D});
    end
    full_words[lane][timestamp] = words;
    records_pending++;
    lane_free[lane] = $realtime + ((kind == 0) ? 0.0 : duration_ns) + 200.0;
    fork
      begin
        if (kind == 1) begin
          #(early_ns);
          send_early(lane, timestamp);
        end
      end
      begin
        if (kind != 0) begin
          #(duration_ns);
        end
        @(posedge clk_lc);
        foreach (words[index]) begin
          buffered[lane].push_back(words[index]);
        end
        records_pending--;
      end
    join_none
  endtask

  // =========================================================================
  // Early records at the lane port
  // =========================================================================
  // With measure_early set the port is idle at each pulse, and the time from
  // the pulse to the early header at the port is checked.
  logic measure_early = 1'b0;
  real  early_pulse [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_port_watch
    logic at_start = 1'b1;
    logic early_seen = 1'b0;

    always @(posedge clk_lc) begin
      if (pay_valid[lane] && at_start && pay_data[lane][16] && !early_seen) begin
        early_seen = 1'b1;
        if (measure_early) begin
          if ($realtime - early_pulse[lane] > early_worst_ns) begin
            early_worst_ns = $realtime - early_pulse[lane];
          end
          if ($realtime - early_pulse[lane] > EARLY_LIMIT_NS) begin
            errors++;
            $display("ERROR %0t lane %0d early header at the port %.1f ns after its pulse", $time, lane,
                     $realtime - early_pulse[lane]);
          end
        end
      end
      if (pay_valid[lane] && pay_ready[lane]) begin
        at_start   = pay_last[lane];
        early_seen = 1'b0;
      end
    end
  end

  // =========================================================================
  // lc_out sink
  // =========================================================================
  logic        expect_header = 1'b1;
  logic        previous_valid = 1'b0;
  real         previous_edge = 0.0;
  real         present_time;
  logic [31:0] record [$];
  int          record_words;
  int          age_low = 0;
  int          age_high = 0;
  string       order_log [4];

  task automatic check_record();
    int          lane;
    logic [31:0] header;
    logic [31:0] timestamp;
    int          age;
    real         true_age;
    int          difference;
    word_queue_t words;
    header    = record[0];
    lane      = header[31:30];
    timestamp = record[1];
    age       = record[2];
    records_checked++;

    if (!hit_time[lane].exists(timestamp)) begin
      errors++;
      $display("ERROR %0t lane %0d record with unknown timestamp %h", $time, lane, timestamp);
      return;
    end
    true_age   = (present_time - hit_time[lane][timestamp]) / AGE_UNIT_NS + COUNT_START_UNITS;
    difference = age - $rtoi(true_age + 0.5);
    if (difference > AGE_LIMIT || difference < -AGE_LIMIT) begin
      errors++;
      $display("ERROR %0t lane %0d AGE %0d, true age %.1f units", $time, lane, age, true_age);
    end
    if (difference > age_high) age_high = difference;
    if (difference < age_low) age_low = difference;

    if (header[16]) begin
      // early record: in order among early records, ahead of its own full record
      order_log[lane] = {order_log[lane], "E"};
      early_delivered[lane].push_back(timestamp);
      while (early_sent[lane].size() > 0 && early_sent[lane][0] != timestamp) begin
        void'(early_sent[lane].pop_front());
        early_dropped++;
      end
      if (early_sent[lane].size() == 0) begin
        errors++;
        $display("ERROR %0t lane %0d early record %h out of order or never sent", $time, lane, timestamp);
      end else begin
        void'(early_sent[lane].pop_front());
      end
      if (full_done[lane][timestamp]) begin
        errors++;
        $display("ERROR %0t lane %0d early record %h after its full record", $time, lane, timestamp);
      end
      if (header != ((full_header(lane, 0) | 32'h0001_0000) | (32'(lane) << 30)) || record[3] != 32'h0000_5A3D ||
          record.size() != 4) begin
        errors++;
        $display("ERROR %0t lane %0d early record content %p", $time, lane, record);
      end
    end else begin
      order_log[lane] = {order_log[lane], "F"};
      if (full_expected[lane].size() == 0 || full_expected[lane][0] != timestamp) begin
        errors++;
        $display("ERROR %0t lane %0d full record %h out of order", $time, lane, timestamp);
      end else begin
        void'(full_expected[lane].pop_front());
      end
      full_done[lane][timestamp] = 1'b1;
      words = full_words[lane][timestamp];
      if (record.size() != words.size() + 1) begin
        errors++;
        $display("ERROR %0t lane %0d record of %0d words, expected %0d", $time, lane, record.size(),
                 words.size() + 1);
      end else begin
        for (int index = 0; index < words.size(); index++) begin
          logic [31:0] want;
          logic [31:0] got;
          want = words[index][31:0];
          got  = record[index < 2 ? index : index + 1];
          if (index == 0) begin
            want[31:30] = 2'(lane);
          end
          if (got != want) begin
            errors++;
            $display("ERROR %0t lane %0d word %0d %h, expected %h", $time, lane, index, got, want);
          end
        end
      end
    end
  endtask

  always @(posedge clk_lc) begin
    if (lc_out_valid && !previous_valid && expect_header && rst_n) begin
      present_time  = previous_edge;
      expect_header = 1'b0;
    end
    previous_valid = lc_out_valid;
    previous_edge  = $realtime;

    if (lc_out_valid && lc_out_ready && rst_n) begin
      record.push_back(lc_out_data);
      if (record.size() == 1) begin
        logic [31:0] header;
        header = lc_out_data;
        record_words = (header[16] || header[17]) ? 4 : 4 + (int'(header[10:0]) + 3) / 4;
      end
      if (record.size() == record_words) begin
        check_record();
        record.delete();
        expect_header = 1'b1;
      end
    end
  end

  // =========================================================================
  // Runs
  // =========================================================================
  task automatic drain(input string name);
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge clk_lc);
      if (buffered[0].size() + buffered[1].size() + buffered[2].size() + buffered[3].size() == 0 &&
          records_pending == 0 &&
          !lc_out_valid && pay_valid == 4'b0000 && record.size() == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (full_expected[lane].size() != 0) begin
        errors++;
        $display("ERROR %s: lane %0d, %0d full records never delivered", name, lane, full_expected[lane].size());
        full_expected[lane].delete();
      end
      early_dropped += early_sent[lane].size();
      early_sent[lane].delete();
    end
    $display("%-32s records %4d, AGE error %0d to %0d units, early records dropped %0d, errors %0d", name,
             records_checked, age_low, age_high, early_dropped, errors);
  endtask

  int dropped_before;

  initial begin
    #100;
    rst_n = 1'b1;
    repeat (20) @(posedge clk_lc);

    // single records with the port free
    measure_early = 1'b1;
    for (int index = 0; index < 12; index++) begin
      packet(index % 4, index % 3, 27, 3000.0, 1200.0);
      #8000;
    end
    drain("single records");
    measure_early = 1'b0;
    $display("early header at the lane port at most %.1f ns after its pulse", early_worst_ns);

    // an ID record behind three 1,023-byte records of other lanes
    for (int lane = 1; lane < 4; lane++) begin
      packet(lane, 2, 1023, 100.0, 0.0);
    end
    #300;
    packet(0, 0, 0, 0.0, 0.0);
    drain("ID behind three records");

    // lc_out_ready low for 3 ms, then for 10 ms, with every lane waiting
    for (int hold = 0; hold < 2; hold++) begin
      @(posedge clk_lc);
      lc_out_ready <= 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        packet(lane, lane % 3, 200, 2000.0, 1000.0);
        #500;
      end
      #((hold == 0) ? 3.0e6 : 10.0e6);
      @(posedge clk_lc);
      lc_out_ready <= 1'b1;
      drain(hold == 0 ? "lc_out_ready low 3 ms" : "lc_out_ready low 10 ms");
    end

    // one early record held: with the port stalled the first early record
    // starts, the second is held and the third, the newest, is dropped
    dropped_before = early_dropped;
    early_history[2].delete();
    early_delivered[2].delete();
    @(posedge clk_lc);
    lc_out_ready <= 1'b0;
    for (int index = 0; index < 3; index++) begin
      packet(2, 1, 40, 40000.0, 1000.0);
      #3000;
    end
    #5000;
    @(posedge clk_lc);
    lc_out_ready <= 1'b1;
    order_log[2] = "";
    drain("one early record held");
    if (early_dropped - dropped_before != 1 || early_delivered[2].size() != 2 ||
        early_delivered[2][0] != early_history[2][0] || early_delivered[2][1] != early_history[2][1]) begin
      errors++;
      $display("ERROR early records %p delivered of %p sent into a stalled port, expected the first two",
               early_delivered[2], early_history[2]);
    end

    // an early record overtakes a buffered full record that has not started
    @(posedge clk_lc);
    lc_out_ready <= 1'b0;
    order_log[1] = "";
    packet(1, 2, 100, 1000.0, 0.0);
    #2000;
    packet(1, 2, 100, 1000.0, 0.0);
    #2000;
    packet(1, 1, 100, 20000.0, 1000.0);
    #3000;
    @(posedge clk_lc);
    lc_out_ready <= 1'b1;
    drain("early ahead of a waiting record");
    if (order_log[1] != "FEFF") begin
      errors++;
      $display("ERROR lane 1 delivered %s, expected FEFF", order_log[1]);
    end

    // clk_lc 100 ppm slow from here on
    lc_half_ns = 1000.0 / 48.0 / 2.0 / 0.9999;

    // random traffic under back-pressure
    fork
      begin
        // a lane receives one packet at a time
        for (int index = 0; index < 400; index++) begin
          int lane;
          lane = $urandom_range(3);
          while ($realtime < lane_free[lane]) begin
            #100;
          end
          packet(lane, $urandom_range(2), $urandom_range(1023), 4000.0 + $urandom_range(20000),
                 800.0 + $urandom_range(600));
          #($urandom_range(6000));
        end
      end
      begin
        repeat (200000) begin
          @(posedge clk_lc);
          lc_out_ready <= $urandom_range(99) >= 30;
        end
        lc_out_ready <= 1'b1;
      end
    join
    drain("random traffic");

    // the ready-low case again with the slow clock
    @(posedge clk_lc);
    lc_out_ready <= 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      packet(lane, lane % 3, 500, 2000.0, 1000.0);
      #500;
    end
    #5.0e6;
    @(posedge clk_lc);
    lc_out_ready <= 1'b1;
    drain("lc_out_ready low, slow clock");

    if (errors == 0 && records_checked > 300) begin
      $display("TEST PASS record_age");
    end else begin
      $error("TEST FAIL record_age: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100ms;
    $error("TEST FAIL record_age: watchdog");
    $finish;
  end

endmodule
