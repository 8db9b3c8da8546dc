// ---------------------------------------------------------------------------
// bbrx_lane_pairs_tb.sv : paired lanes must deliver identical records
// ---------------------------------------------------------------------------
module bbrx_lane_pairs_tb;

  localparam real LC_PERIOD    = 20.833;
  localparam real LC_PHASE     = 3.271;
  localparam real OUTPUT_DELAY = 1.0;
  localparam real DRAIN_LIMIT  = 300_000.0;
  localparam real QUIET_TIME   = 20_000.0;
  localparam real SETTLE_TIME  = 5_000.0;

  localparam int  MAX_LC_WORDS = 256;
  localparam int  MAX_EVENTS   = 256;
  localparam int  MAX_PAIRS    = 2;

  // AGE counts whole lane samples of three clk_lc units each, read in clk_lc
  // through a synchronizer. The hit taken back from the cycle at which the
  // header was offered can therefore differ between two lanes by two units
  // of rounding and one sample of synchronizer delay.
  localparam int  AGE_SLACK    = 5;

  localparam int  EVENT_WORD   = 1;
  localparam int  EVENT_RESET  = 2;

  // =========================================================================
  // Clocks and resets
  // =========================================================================
  real  rf_period = 7.8125;

  logic clk_rf   = 1'b0;
  logic clk_lc   = 1'b0;
  logic rst_rf_n = 1'b1;
  logic rst_lc_n = 1'b1;

  initial begin : rf_clock
    longint edge_count;
    edge_count = 0;
    forever begin
      edge_count++;
      #(real'(edge_count) * rf_period / 2.0 - $realtime);
      clk_rf = ~clk_rf;
    end
  end

  initial begin : lc_clock
    longint edge_count;
    edge_count = 0;
    #(LC_PHASE);
    forever begin
      edge_count++;
      #(LC_PHASE + real'(edge_count) * LC_PERIOD / 2.0 - $realtime);
      clk_lc = ~clk_lc;
    end
  end

  // =========================================================================
  // Design, radio and configuration source
  // =========================================================================
  logic [9:0]  adc_i;
  logic [9:0]  adc_q;
  logic        adc_strobe;
  logic [5:0]  rf_gain;
  logic [31:0] lc_in_data;
  logic        lc_in_valid;
  logic        lc_in_ready;
  logic [31:0] lc_out_data;
  logic        lc_out_valid;
  logic        lc_out_ready = 1'b0;
  logic [9:0]  scan_out;

  bbrx_top dut (
    .clk_rf       (clk_rf),
    .clk_lc       (clk_lc),
    .scan_clk     (1'b0),
    .rst_rf_n     (rst_rf_n),
    .rst_lc_n     (rst_lc_n),
    .adc_i        (adc_i),
    .adc_q        (adc_q),
    .adc_strobe   (adc_strobe),
    .rf_gain      (rf_gain),
    .lc_in_data   (lc_in_data),
    .lc_in_valid  (lc_in_valid),
    .lc_in_ready  (lc_in_ready),
    .lc_out_data  (lc_out_data),
    .lc_out_valid (lc_out_valid),
    .lc_out_ready (lc_out_ready),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (10'd0),
    .scan_out     (scan_out)
  );

  bbrx_tb_radio u_radio (
    .clk_rf     (clk_rf),
    .rf_gain    (rf_gain),
    .adc_i      (adc_i),
    .adc_q      (adc_q),
    .adc_strobe (adc_strobe)
  );

  bbrx_tb_lc_source u_source (
    .clk_lc      (clk_lc),
    .lc_in_data  (lc_in_data),
    .lc_in_valid (lc_in_valid),
    .lc_in_ready (lc_in_ready)
  );

  // =========================================================================
  // Run state and verdict
  // =========================================================================
  string case_root = "tests/lane_pairs/cases";
  string case_name = "";
  int    seed = 1;
  int    ready_percent = 75;
  int    errors = 0;
  bit    finishing = 1'b0;
  bit    verbose = 1'b0;

  task automatic finish_run();
    int total;
    if (finishing)
      return;
    finishing = 1'b1;
    total = errors + u_radio.errors;
    report();
    if (total == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL: %0d errors in case %s", total, case_name);
    $finish;
  endtask

  // The first difference ends the run, so that a mutant run stops early
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (%0t)", message, $realtime);
    finish_run();
  endtask

  // =========================================================================
  // Case files
  // =========================================================================
  logic [31:0] case_sizes [4];
  logic [31:0] config_words [MAX_LC_WORDS];
  logic [67:0] events [MAX_EVENTS];
  logic [31:0] pair_words [MAX_PAIRS];
  int          adc_samples = 0;
  int          config_count = 0;
  int          event_count = 0;
  int          pair_count = 0;

  int          partner [4] = '{-1, -1, -1, -1};
  int          expected_full [4];
  int          expected_early [4];

  // Data lines of a case file, which start with a hex digit
  function automatic int data_lines(input string path);
    int    file;
    int    count;
    string line;

    count = 0;
    file  = $fopen(path, "r");
    if (file == 0)
      return -1;
    while ($fgets(line, file) > 0)
      if (line.len() > 0 && line.substr(0, 0) != "/" && line.substr(0, 0) != "\n")
        count++;
    $fclose(file);
    return count;
  endfunction

  function automatic bit complete(input string folder, input string name, input int count);
    int lines;
    lines = data_lines({folder, "/", name});
    if (lines < count)
      $display("bench: %s/%s has %0d lines, %0d expected", folder, name, lines, count);
    return lines >= count;
  endfunction

  task automatic load_case(output bit loaded);
    string folder;

    folder = {case_root, "/", case_name};
    loaded = 1'b0;
    if (!complete(folder, "sizes.hex", 4)) begin
      fail($sformatf("missing case %s", folder));
      return;
    end
    $readmemh({folder, "/sizes.hex"}, case_sizes);
    adc_samples  = int'(case_sizes[0]);
    config_count = int'(case_sizes[1]);
    event_count  = int'(case_sizes[2]);
    pair_count   = int'(case_sizes[3]);
    if (adc_samples > u_radio.MAX_SAMPLES || config_count > MAX_LC_WORDS
        || event_count > MAX_EVENTS || pair_count > MAX_PAIRS || pair_count == 0) begin
      fail($sformatf("case %s does not fit the bench", folder));
      return;
    end
    if (!complete(folder, "adc.hex", adc_samples) || !complete(folder, "lc_in.hex", config_count)
        || !complete(folder, "events.hex", event_count) || !complete(folder, "pairs.hex", pair_count)) begin
      fail($sformatf("missing case %s: a file is short", folder));
      return;
    end

    u_radio.load({folder, "/adc.hex"}, adc_samples);
    $readmemh({folder, "/lc_in.hex"}, config_words);
    if (event_count > 0)
      $readmemh({folder, "/events.hex"}, events);
    $readmemh({folder, "/pairs.hex"}, pair_words);

    for (int pair = 0; pair < pair_count; pair++) begin
      int first;
      int second;
      first  = int'(pair_words[pair][31:28]);
      second = int'(pair_words[pair][27:24]);
      if (first > 3 || second > 3 || first == second || partner[first] >= 0 || partner[second] >= 0) begin
        fail($sformatf("case %s pairs lanes %0d and %0d", folder, first, second));
        return;
      end
      partner[first]         = second;
      partner[second]        = first;
      expected_full[first]   = int'(pair_words[pair][23:12]);
      expected_full[second]  = int'(pair_words[pair][23:12]);
      expected_early[first]  = int'(pair_words[pair][11:0]);
      expected_early[second] = int'(pair_words[pair][11:0]);
      $display("bench: lanes %0d and %0d paired, %0d full and %0d early records expected",
               first, second, expected_full[first], expected_early[first]);
    end
    $display("bench: case %s, %0d ADC samples, %0d configuration words, %0d events",
             case_name, adc_samples, config_count, event_count);
    loaded = 1'b1;
  endtask

  // =========================================================================
  // Output back-pressure
  // =========================================================================
  initial begin : ready_pattern
    forever begin
      @(posedge clk_lc);
      #(OUTPUT_DELAY);
      lc_out_ready = ($urandom_range(99) < ready_percent);
    end
  end

  // =========================================================================
  // Record collection
  // =========================================================================
  // Records of one lane are kept in two streams, full and early, because an
  // early record may overtake a full record of its lane depending on when
  // the merge serves it, and the two lanes of a pair are served at
  // different times.
  localparam int FULL  = 0;
  localparam int EARLY = 1;

  logic [31:0] stream_words [4][2][$];
  int          record_start [4][2][$];
  int          record_length [4][2][$];
  longint      record_hit [4][2][$];

  longint      lc_cycle = 0;
  logic [31:0] current [$];
  int          words_left = 0;
  bit          header_offered = 1'b0;
  longint      offered_cycle = 0;
  longint      last_word_cycle = 0;

  function automatic int record_words(input logic [31:0] header);
    return 4 + (int'(header[10:0]) + 3) / 4;
  endfunction

  always @(posedge clk_lc) begin
    lc_cycle++;
    if (!rst_lc_n) begin
      current.delete();
      words_left     = 0;
      header_offered = 1'b0;
    end else if (lc_out_valid === 1'b1) begin
      if (words_left == 0 && !header_offered) begin
        header_offered = 1'b1;
        offered_cycle  = lc_cycle;
      end
      if (lc_out_ready === 1'b1) begin
        if ($isunknown(lc_out_data))
          fail($sformatf("lc_out_data %h has unknown bits", lc_out_data));
        if (words_left == 0) begin
          words_left     = record_words(lc_out_data);
          header_offered = 1'b0;
          current.delete();
        end
        current.push_back(lc_out_data);
        words_left--;
        last_word_cycle = lc_cycle;
        if (words_left == 0)
          store_record();
      end
    end
  end

  task automatic store_record();
    logic [31:0] header;
    int          lane;
    int          kind;
    int          index;

    header = current[0];
    lane   = int'(header[31:30]);
    if (header[17]) begin
      fail($sformatf("lane %0d delivered an ID record, which no case asks for", lane));
      return;
    end
    kind = header[16] ? EARLY : FULL;
    if (partner[lane] < 0) begin
      fail($sformatf("lane %0d delivered a record but is in no pair", lane));
      return;
    end

    // The lane number and the AGE word are taken out of the compared words
    index = record_length[lane][kind].size();
    record_start[lane][kind].push_back(stream_words[lane][kind].size());
    record_length[lane][kind].push_back(current.size() - 1);
    record_hit[lane][kind].push_back(offered_cycle - longint'(current[2]));
    header[31:30] = 2'b00;
    stream_words[lane][kind].push_back(header);
    stream_words[lane][kind].push_back(current[1]);
    for (int word = 3; word < current.size(); word++)
      stream_words[lane][kind].push_back(current[word]);
    if (verbose)
      $display("bench: lane %0d %s record %0d: header %08h timestamp %08h AGE %0d trailer %08h at %0t",
               lane, kind_name(kind), index, current[0], current[1], current[2], current[current.size() - 1],
               $realtime);
    if (current[2] == 32'hffff_ffff)
      fail($sformatf("lane %0d %s record %0d carries AGE of all ones", lane,
                     kind_name(kind), index));
    compare(lane, kind, index);
  endtask

  function automatic string kind_name(input int kind);
    return kind == EARLY ? "early" : "full";
  endfunction

  // =========================================================================
  // Pair comparison
  // =========================================================================
  int compared [2];
  int widest_hit_difference = 0;

  task automatic compare(input int lane, input int kind, input int index);
    int     other;
    int     first_word;
    int     other_word;
    int     length;
    longint hit_difference;

    other = partner[lane];
    if (record_length[other][kind].size() <= index)
      return;
    length = record_length[lane][kind][index];
    if (length != record_length[other][kind][index]) begin
      fail($sformatf("%s record %0d: lane %0d has %0d words, lane %0d has %0d", kind_name(kind),
                     index, lane, length + 1, other, record_length[other][kind][index] + 1));
      return;
    end
    first_word = record_start[lane][kind][index];
    other_word = record_start[other][kind][index];
    for (int word = 0; word < length; word++) begin
      logic [31:0] mine;
      logic [31:0] theirs;
      mine   = stream_words[lane][kind][first_word + word];
      theirs = stream_words[other][kind][other_word + word];
      if (mine !== theirs) begin
        fail($sformatf("%s record %0d word %0d: lane %0d has %08h, lane %0d has %08h",
                       kind_name(kind), index, word < 2 ? word : word + 1, lane, mine, other, theirs));
        return;
      end
    end
    hit_difference = record_hit[lane][kind][index] - record_hit[other][kind][index];
    if (hit_difference > AGE_SLACK || hit_difference < -AGE_SLACK) begin
      fail($sformatf("%s record %0d: AGE gives hits %0d clk_lc cycles apart in lanes %0d and %0d",
                     kind_name(kind), index, hit_difference, lane, other));
      return;
    end
    if (hit_difference < 0)
      hit_difference = -hit_difference;
    if (int'(hit_difference) > widest_hit_difference)
      widest_hit_difference = int'(hit_difference);
    compared[kind]++;
  endtask

  function automatic bit pairs_level();
    for (int lane = 0; lane < 4; lane++)
      for (int kind = 0; kind < 2; kind++)
        if (partner[lane] >= 0
            && record_length[lane][kind].size() != record_length[partner[lane]][kind].size())
          return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit all_expected();
    for (int lane = 0; lane < 4; lane++)
      if (partner[lane] >= 0 && (record_length[lane][FULL].size() < expected_full[lane]
                                 || record_length[lane][EARLY].size() < expected_early[lane]))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic final_check();
    for (int lane = 0; lane < 4; lane++) begin
      if (partner[lane] < 0)
        continue;
      for (int kind = 0; kind < 2; kind++) begin
        int got;
        int expected;
        got      = record_length[lane][kind].size();
        expected = (kind == FULL) ? expected_full[lane] : expected_early[lane];
        if (got < expected)
          fail($sformatf("lane %0d delivered %0d %s records, the case expects %0d", lane, got,
                         kind_name(kind), expected));
        if (got != record_length[partner[lane]][kind].size())
          fail($sformatf("lane %0d delivered %0d %s records, lane %0d delivered %0d", lane, got,
                         kind_name(kind), partner[lane], record_length[partner[lane]][kind].size()));
      end
    end
    if (words_left != 0)
      fail($sformatf("a record stopped with %0d words still to come", words_left));
  endtask

  task automatic report();
    for (int lane = 0; lane < 4; lane++) begin
      int good;
      good = 0;
      foreach (record_start[lane][FULL][index]) begin
        int trailer;
        trailer = record_start[lane][FULL][index] + record_length[lane][FULL][index] - 1;
        if (stream_words[lane][FULL][trailer][31])
          good++;
      end
      if (partner[lane] >= 0)
        $display("bench: lane %0d: %0d full records (%0d with CRC_OK), %0d early records", lane,
                 record_length[lane][FULL].size(), good, record_length[lane][EARLY].size());
    end
    $display("bench: %0d full and %0d early record pairs identical, hits from AGE at most %0d clk_lc cycles apart",
             compared[FULL], compared[EARLY], widest_hit_difference);
  endtask

  // =========================================================================
  // Events within the case
  // =========================================================================
  // A family reset cuts a record in mid-read and discards waiting ones
  // according to when the merge reached each lane, so the case places its
  // resets where every record has left and this is checked first.
  task automatic family_reset(input real length);
    if (words_left != 0 || header_offered || !pairs_level() || lc_cycle - last_word_cycle < 100)
      fail($sformatf("records still moving at the reset at scenario sample %0d",
                     u_radio.scenario_sample));
    rst_rf_n = 1'b0;
    #(length);
    rst_rf_n = 1'b1;
  endtask

  task automatic play_events();
    for (int index = 0; index < event_count; index++) begin
      int sample;
      int kind;
      sample = int'(events[index][67:36]);
      kind   = int'(events[index][35:32]);
      while (!u_radio.scenario_done && u_radio.scenario_sample < sample)
        @(posedge clk_rf);
      case (kind)
        EVENT_WORD:  u_source.send_word(events[index][31:0]);
        EVENT_RESET: family_reset(real'(events[index][31:0]));
        default:     fail($sformatf("event %0d has kind %0d", index, kind));
      endcase
    end
  endtask

  // =========================================================================
  // Watchdog
  // =========================================================================
  real watchdog_deadline = 1_000_000.0;

  initial begin : watchdog
    forever begin
      #(10_000.0);
      if ($realtime > watchdog_deadline)
        fail($sformatf("watchdog in case %s", case_name));
    end
  end

  // =========================================================================
  // Run
  // =========================================================================
  task automatic drain();
    real limit;
    limit = $realtime + DRAIN_LIMIT;
    while ($realtime < limit && !(all_expected() && pairs_level() && words_left == 0))
      @(posedge clk_lc);
    #(QUIET_TIME);
    final_check();
  endtask

  initial begin
    bit          loaded;
    logic [31:0] words [$];

    void'($value$plusargs("period_ns=%f", rf_period));
    void'($value$plusargs("case_dir=%s", case_root));
    void'($value$plusargs("ready=%d", ready_percent));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("case=%s", case_name))
      case_name = "edr_pairs";
    if (!$value$plusargs("seed=%d", seed))
      seed = case_name.len() * 7919 + 17;
    void'($urandom(seed));
    $display("bench: case %s, seed %0d, lc_out_ready %0d%%, clk_rf period %.4f ns", case_name,
             seed, ready_percent, rf_period);

    #(1.0);
    load_case(loaded);
    if (loaded) begin
      watchdog_deadline = 1_000_000.0 + real'(adc_samples) * 4.0 * rf_period + DRAIN_LIMIT
                          + QUIET_TIME;
      rst_rf_n = 1'b0;
      rst_lc_n = 1'b0;
      #(400.0);
      rst_rf_n = 1'b1;
      rst_lc_n = 1'b1;

      // A lane's correlator accumulates phase only while the lane is enabled,
      // and the discriminator gives one nonzero output about 0.85 us after the
      // release even from zero input. The lanes are committed one after the
      // other, so the configuration waits until that output has passed.
      #(SETTLE_TIME);
      for (int index = 0; index < config_count; index++)
        words.push_back(config_words[index]);
      u_source.send(words);
      u_radio.start();
      play_events();
      wait (u_radio.scenario_done);
      drain();
    end
    finish_run();
  end

endmodule
