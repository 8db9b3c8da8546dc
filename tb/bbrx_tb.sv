// ---------------------------------------------------------------------------
// bbrx_tb.sv : self-checking top-level testbench
// ---------------------------------------------------------------------------
module bbrx_tb;

  localparam real LC_PERIOD       = 20.833;
  localparam real LC_PHASE        = 3.271;
  localparam real RESET_MIN       = 250.0;
  localparam real ADC_PERIOD_RF   = 4.0;

  // Scenario samples from the assertion of a reset until packets must be
  // received again. A family reset also clears the AGC and the lane sets, which a
  // commit restores, so it gets the AGC window on top.
  localparam int  ACCESS_SAMPLES  = 2176;
  localparam int  LC_RECOVERY     = ACCESS_SAMPLES + 424;
  localparam int  RF_RECOVERY     = ACCESS_SAMPLES + 1824;

  localparam int  MAX_LC_WORDS    = 4096;
  localparam real DRAIN_LIMIT     = 200_000.0;
  localparam real QUIET_TIME      = 10_000.0;

  // =========================================================================
  // Clocks and resets
  // =========================================================================
  real  rf_period = 7.8125;

  logic clk_rf   = 1'b0;
  logic clk_lc   = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_rf_n = 1'b1;
  logic rst_lc_n = 1'b1;

  // Edges are placed at absolute times so that the 1 ps resolution does not
  // accumulate into the periods.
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
  // Design and bench components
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
  logic        lc_out_ready;
  logic [9:0]  scan_out;

  bbrx_top dut (
    .clk_rf       (clk_rf),
    .clk_lc       (clk_lc),
    .scan_clk     (scan_clk),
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

  bbrx_tb_monitor u_monitor (
    .clk_lc       (clk_lc),
    .rst_lc_n     (rst_lc_n),
    .lc_out_data  (lc_out_data),
    .lc_out_valid (lc_out_valid),
    .lc_out_ready (lc_out_ready)
  );

  bbrx_tb_checks u_checks (
    .clk_rf       (clk_rf),
    .clk_lc       (clk_lc),
    .rst_rf_n     (rst_rf_n),
    .rst_lc_n     (rst_lc_n),
    .rf_gain      (rf_gain),
    .lc_in_data   (lc_in_data),
    .lc_in_valid  (lc_in_valid),
    .lc_in_ready  (lc_in_ready),
    .lc_out_data  (lc_out_data),
    .lc_out_valid (lc_out_valid),
    .lc_out_ready (lc_out_ready)
  );

  bbrx_tb_agc_ref u_agc_ref (.*);

  // =========================================================================
  // Run state
  // =========================================================================
  string       test_name = "";
  string       case_root = "tests/cases";
  string       case_name = "";
  int          seed = 1;
  int          errors = 0;

  logic [31:0] case_sizes [3];
  logic [31:0] case_words [MAX_LC_WORDS];
  logic [31:0] config_words [$];
  int          adc_samples = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (%0t)", message, $realtime);
  endtask

  task automatic finish_run();
    int total;
    total = errors + u_monitor.errors + u_checks.errors + u_radio.errors;
    u_monitor.report();
    $display("bench: %0d packets received, %0d cut, %0d tolerated, %0d partial packets dropped by rst_lc_n",
             u_monitor.received_packets, u_monitor.cut_packets, u_monitor.tolerated_packets,
             u_monitor.dropped_partials);
    if (total == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL: %0d errors in %s", total, test_name);
    $finish;
  endtask

  // The lane timestamp restarts when the family reset is released
  longint release_launch = 0;
  longint prior_release  = 0;

  always @(posedge rst_rf_n) begin
    prior_release  = release_launch;
    release_launch = u_radio.launch_count;
    u_monitor.prior_release_time = u_monitor.release_time;
    u_monitor.release_time       = $realtime;
  end

  // A packet can only arrive after its sync word has been launched
  always @(posedge clk_rf) begin
    u_monitor.stamp_origin = release_launch - u_radio.start_launch;
    u_monitor.prior_origin = prior_release - u_radio.start_launch;
    u_monitor.now_sample   = u_radio.scenario_done ? 32'h7fff_ffff : u_radio.scenario_sample;
    u_monitor.start_launch = u_radio.start_launch;
  end

  // =========================================================================
  // Case files
  // =========================================================================
  task automatic load_case(input string name, output bit loaded);
    string folder;

    folder    = {case_root, "/", name};
    case_name = name;
    loaded    = 1'b0;
    foreach (case_sizes[index])
      case_sizes[index] = '1;
    foreach (case_words[index])
      case_words[index] = '1;
    $readmemh({folder, "/sizes.hex"}, case_sizes);
    if (case_sizes[2] === '1 || $isunknown(case_sizes[0] ^ case_sizes[1] ^ case_sizes[2])) begin
      fail($sformatf("missing case %s", folder));
      return;
    end
    adc_samples = int'(case_sizes[0]);
    if (adc_samples > u_radio.MAX_SAMPLES || case_sizes[1] > MAX_LC_WORDS) begin
      fail($sformatf("case %s is larger than the bench holds", name));
      return;
    end

    u_radio.load({folder, "/adc.hex"}, adc_samples);

    $readmemh({folder, "/lc_in.hex"}, case_words);
    config_words.delete();
    for (int index = 0; index < int'(case_sizes[1]); index++) begin
      if (case_words[index] === '1 && index == int'(case_sizes[1]) - 1) begin
        fail($sformatf("missing case %s: lc_in.hex is short", folder));
        return;
      end
      config_words.push_back(case_words[index]);
    end

    if (!u_monitor.load(folder, int'(case_sizes[2]))) begin
      fail($sformatf("missing case %s: expect.hex or timing.hex is short", folder));
      return;
    end
    $display("bench: case %s, %0d ADC samples, %0d configuration words, %0d expected packets",
             name, adc_samples, config_words.size(), u_monitor.expected_packets());
    loaded = 1'b1;
  endtask

  // Configuration packets of one target (4 is the front end)
  function automatic void target_packets(input int target, ref logic [31:0] words [$]);
    int index;
    index = 0;
    words.delete();
    while (index < config_words.size()) begin
      int length;
      length = int'(config_words[index][7:0]) + 1;
      if (int'(config_words[index][31:28]) == target)
        for (int word = 0; word < length && index + word < config_words.size(); word++)
          words.push_back(config_words[index + word]);
      index += length;
    end
  endfunction

  // The configuration without its commits, which refills the shadow
  // registers that rst_lc_n clears
  function automatic void write_packets(ref logic [31:0] words [$]);
    int index;
    index = 0;
    words.delete();
    while (index < config_words.size()) begin
      int length;
      length = int'(config_words[index][7:0]) + 1;
      if (config_words[index][27:24] != 4'd2)
        for (int word = 0; word < length && index + word < config_words.size(); word++)
          words.push_back(config_words[index + word]);
      index += length;
    end
  endfunction

  function automatic logic [31:0] commit_word(input int lane);
    return {4'(lane), 4'd2, 8'd0, 8'd0, 8'd0};
  endfunction

  // =========================================================================
  // Sequence steps
  // =========================================================================
  // The radio runs from time zero, so every reset contains strobes
  task automatic reset_both(input real length);
    rst_rf_n = 1'b0;
    rst_lc_n = 1'b0;
    #(length);
    rst_rf_n = 1'b1;
    rst_lc_n = 1'b1;
  endtask

  task automatic configure();
    u_source.send(config_words);
  endtask

  task automatic wait_rf_cycles(input int cycles);
    repeat (cycles) @(posedge clk_rf);
  endtask

  task automatic wait_sample(input int sample);
    while (!u_radio.scenario_done && u_radio.scenario_sample < sample)
      @(posedge clk_rf);
  endtask

  // With early set the wait ends once every expected packet is checked,
  // without playing the idle rest of the case
  task automatic drain(input bit early = 1'b0);
    real limit;
    limit = -1.0;
    forever begin
      if (u_monitor.all_received() && !u_monitor.in_packet && (early || u_radio.scenario_done))
        break;
      if (u_radio.scenario_done && limit < 0.0)
        limit = $realtime + DRAIN_LIMIT;
      if (limit >= 0.0 && $realtime >= limit)
        break;
      @(posedge clk_lc);
    end
    #(QUIET_TIME);
    u_monitor.final_check();
  endtask

  // One watchdog serves every case of a run, each case moving its deadline
  real watchdog_deadline = 1_000_000.0;

  task automatic start_watchdog(input real extra);
    watchdog_deadline = $realtime + extra + real'(adc_samples) * rf_period * ADC_PERIOD_RF
                        + DRAIN_LIMIT + QUIET_TIME + 100_000.0;
  endtask

  initial begin : watchdog
    forever begin
      #(10_000.0);
      if ($realtime > watchdog_deadline) begin
        fail($sformatf("watchdog in case %s", case_name));
        finish_run();
      end
    end
  end

  // Load, reset, configure, play the scenario and check what arrives
  task automatic plain_case_loaded(input int ready_percent, input int gap_percent);
    u_monitor.ready_percent = ready_percent;
    u_source.gap_percent    = gap_percent;
    start_watchdog(50_000.0);
    reset_both(400.0);
    configure();
    u_radio.start();
    drain();
  endtask

  task automatic plain_case(input string name, input int ready_percent, input int gap_percent);
    bit loaded;
    load_case(name, loaded);
    if (loaded)
      plain_case_loaded(ready_percent, gap_percent);
  endtask

  // =========================================================================
  // Lane disabled in mid-payload, EDR sync error
  // =========================================================================
  // Position in config_words of the LINK word of a lane's first write, or -1
  function automatic int link_position(input int lane);
    int index;
    index = 0;
    while (index < config_words.size()) begin
      int length;
      int address;
      length  = int'(config_words[index][7:0]) + 1;
      address = int'(config_words[index][15:8]);
      if (int'(config_words[index][31:28]) == lane && config_words[index][27:24] == 4'd1
          && address <= 2 && address + length - 1 > 2 && index + 3 - address < config_words.size())
        return index + 3 - address;
      index += length;
    end
    return -1;
  endfunction

  // Lane 0 loses ENABLE in the payload of the case's first packet, so its
  // bits stop and only the decoder's watchdog can end the packet.
  localparam int DISABLE_AFTER_SYNC = 3200;

  task automatic run_disable();
    bit          loaded;
    logic [31:0] words [$];
    logic [31:0] link;
    int          position;

    load_case("basic", loaded);
    if (!loaded)
      return;
    position = link_position(0);
    if (position < 0 || !config_words[position][17]) begin
      fail("the case does not enable lane 0 in its first write");
      return;
    end
    link     = config_words[position];
    link[17] = 1'b0;

    u_monitor.ready_percent = 100;
    u_source.gap_percent    = 0;
    start_watchdog(50_000.0);
    reset_both(400.0);
    configure();
    u_monitor.short_lane  = 0;
    u_monitor.short_index = 0;
    u_radio.start();
    wait_sample(u_monitor.packet_sample[0][0] + DISABLE_AFTER_SYNC);
    words = '{32'h0100_0201, link, commit_word(0)};
    u_source.send(words);
    drain(1'b1);
  endtask

  // Lane 0 takes the case's basic-rate packet with EDR set, so the type
  // reads as EDR and the GFSK payload fails the EDR sync sequence.
  task automatic run_sync_error();
    bit loaded;
    int position;

    load_case("basic", loaded);
    if (!loaded)
      return;
    position = link_position(0);
    if (position < 0 || config_words[position][16]) begin
      fail("the case does not write lane 0 as basic rate");
      return;
    end
    config_words[position][16] = 1'b1;
    u_monitor.sync_error_lane  = 0;
    u_monitor.sync_error_index = 0;
    u_monitor.ready_percent    = 100;
    u_source.gap_percent       = 0;
    start_watchdog(50_000.0);
    reset_both(400.0);
    configure();
    u_radio.start();
    drain(1'b1);
  endtask

  // Lane 0 takes the case with two of its sync bits inverted, one in each
  // half of the word, and the signal drops by 6 dB in the payload. The peak
  // must count exactly the bits that still match, and the gain must stay at
  // the level of the access code.
  localparam int HALVE_AFTER_SYNC = 1200;

  task automatic run_sync_bits_and_step();
    bit loaded;
    int position;

    load_case("basic", loaded);
    if (!loaded)
      return;
    position = link_position(0);
    if (position < 3 || config_words[position - 3][15:8] != 8'd0) begin
      fail("the case does not write lane 0's sync word in its first write");
      return;
    end
    config_words[position - 2][5]  = ~config_words[position - 2][5];
    config_words[position - 1][12] = ~config_words[position - 1][12];
    u_monitor.peak_loss     = 2;
    u_monitor.ready_percent = 100;
    u_source.gap_percent    = 0;
    u_radio.halve_from      = u_monitor.packet_sample[0][0] + HALVE_AFTER_SYNC;
    start_watchdog(50_000.0);
    reset_both(400.0);
    configure();
    u_radio.start();
    drain(1'b1);
  endtask

  // =========================================================================
  // EDR timing step
  // =========================================================================
  // The radio repeats two lane samples in the guard of lane 2's packet that
  // is alone on air, so its EDR symbols come two samples later than the
  // access code predicts, and the demodulator must take its late phase.
  localparam int GUARD_AFTER_SYNC = 1936;
  localparam int ALONE_PACKET     = 1;
  localparam int GUARD_REPEATS    = 6;

  task automatic run_r3_levels();
    bit loaded;
    load_case("r3_levels", loaded);
    if (!loaded)
      return;
    if (u_monitor.packet_sample[2].size() <= ALONE_PACKET) begin
      fail("the case has no second packet on lane 2");
      return;
    end
    u_radio.repeat_at        = u_monitor.packet_sample[2][ALONE_PACKET] + GUARD_AFTER_SYNC;
    u_radio.repeat_count     = GUARD_REPEATS;
    u_monitor.delay_from     = u_radio.repeat_at;
    u_monitor.delay_launches = GUARD_REPEATS;
    plain_case_loaded(90, 0);
  endtask

  // =========================================================================
  // Shared AGC step during a held lane gain
  // =========================================================================
  // The radio follows rf_gain here, and each case's gain.hex makes the run
  // fail when rf_gain does not move by the step that the case is built for.
  task automatic run_agc_step();
    u_radio.closed_loop = 1'b1;
    plain_case("agc_step_down", 100, 0);
    plain_case("agc_step_up", 100, 0);
    u_radio.closed_loop = 1'b0;
  endtask

  task automatic report_rate();
    real rate;
    int  lane;
    rate = u_monitor.slowest_rate(lane);
    if (rate < 0.0)
      fail("no lane gave two readings of its sample count, so the rate is not measured");
    else
      $display("FIGURE rf_cycles_per_lane_sample %.3f", rate);
    if (rate >= 0.0)
      $display("bench: slowest lane %0d", lane);
  endtask

  // =========================================================================
  // Reset in mid-traffic
  // =========================================================================
  // Waits for a packet on lc_out with words still to come, so that the
  // reset lands on a packet in mid-read. Gives up after MID_PACKET_WAIT
  // samples and lets the reset follow anyway.
  localparam int MID_PACKET_WAIT = 8000;

  task automatic wait_mid_packet();
    int limit;
    limit = u_radio.scenario_sample + MID_PACKET_WAIT;
    while (!u_radio.scenario_done && u_radio.scenario_sample < limit
           && !(u_monitor.in_packet && u_monitor.words_left >= u_monitor.CUT_WORDS))
      @(posedge clk_lc);
    if (!u_monitor.in_packet)
      fail("no packet was in mid-read when the reset was due");
    #(LC_PERIOD * 0.37);
  endtask

  task automatic family_reset(input real length);
    u_monitor.family_reset();
    u_monitor.release_before(u_radio.scenario_sample + RF_RECOVERY);
    rst_rf_n = 1'b0;
    #(length);
    rst_rf_n = 1'b1;
  endtask

  task automatic controller_reset(input real length);
    u_monitor.release_before(u_radio.scenario_sample + LC_RECOVERY);
    rst_lc_n = 1'b0;
    #(length);
    rst_lc_n = 1'b1;
  endtask

  // A commit restores each lane from its shadow set, and the front-end
  // packets are sent again. The first word is valid from the release on.
  task automatic recommit();
    logic [31:0] words [$];
    for (int lane = 0; lane < 4; lane++)
      words.push_back(commit_word(lane));
    u_source.send(words);
    target_packets(4, words);
    u_source.send(words);
    if (u_monitor.verbose)
      $display("bench: lanes committed again at scenario sample %0d (%0t)",
               u_radio.scenario_sample, $realtime);
  endtask

  // The first AGC window after the reset runs with AGC_TARGET 5, which puts
  // the noise and DC of the case's lead-in between the two thresholds only
  // while the DC estimate is still settling. The reset values follow before
  // the first packet.
  localparam logic [31:0] FRONT_END_SET  = 32'h4101_0101;
  localparam logic [31:0] LOW_TARGET     = 32'h201a_0508;
  localparam logic [31:0] RESET_DC_AGC   = 32'h201a_4008;
  localparam int          WINDOW_SAMPLES = 1024;

  task automatic run_reset_rf();
    bit          loaded;
    logic [31:0] words [$];
    load_case("workload", loaded);
    if (!loaded)
      return;
    u_monitor.ready_percent = 60;
    u_source.gap_percent    = 20;
    start_watchdog(50_000.0);
    reset_both(400.0);
    configure();
    words = '{FRONT_END_SET, LOW_TARGET};
    u_source.send(words);
    u_radio.start();
    wait_sample(WINDOW_SAMPLES);
    words = '{FRONT_END_SET, RESET_DC_AGC};
    u_source.send(words);
    wait_sample(adc_samples / 4);
    wait_mid_packet();
    family_reset(400.0);
    recommit();
    drain();
  endtask

  task automatic run_reset_lc();
    bit          loaded;
    logic [31:0] words [$];
    load_case("workload", loaded);
    if (!loaded)
      return;
    u_monitor.ready_percent = 60;
    u_source.gap_percent    = 20;
    start_watchdog(50_000.0);
    reset_both(400.0);
    configure();
    u_radio.start();
    wait_sample(adc_samples / 4);
    wait_mid_packet();
    controller_reset(400.0);

    // A packet to a reserved target is accepted and has no effect
    words = '{32'h5100_0001, 32'h0000_0000};
    u_source.send(words);
    drain();
  endtask

  // =========================================================================
  // Shadow registers after rst_lc_n
  // =========================================================================
  // rst_lc_n alone clears the shadow sets and leaves the registers in force.
  // Lane 1 is then written from SYNC_HI on and committed, so its SYNC_LO in
  // force is the reset value 0 and the case's access code on lane 1 can
  // match no more than 45 of 64 bits. Lane 0 keeps its set and must still
  // receive its packets.
  task automatic run_shadow_reset();
    bit          loaded;
    logic [31:0] lane_set [$];
    logic [31:0] words [$];

    load_case("r8_hv1", loaded);
    if (!loaded)
      return;
    target_packets(1, lane_set);
    if (lane_set.size() < 5 || lane_set[0] != 32'h1100_0004) begin
      fail("the case has no full write to lane 1 ahead of its commit");
      return;
    end
    u_monitor.forbid_lane(1);
    u_monitor.ready_percent = 100;
    u_source.gap_percent    = 0;
    start_watchdog(50_000.0);
    reset_both(400.0);
    configure();
    #(20_000.0);

    rst_lc_n = 1'b0;
    #(400.0);
    rst_lc_n = 1'b1;
    words = '{32'h1100_0103, lane_set[2], lane_set[3], lane_set[4], commit_word(1)};
    u_source.send(words);
    u_radio.start();
    drain();
  endtask

  // =========================================================================
  // Minimum-length resets
  // =========================================================================
  // Each kind of reset (family, controller, both) is stepped through every
  // clk_rf cycle of a commit handshake, at the specification's minimum
  // length. The whole configuration is sent before each commit, so every
  // reset finds the same shadow set, and the first word of the next
  // iteration waits from the release on.
  localparam int COMMIT_MARGIN = 8;
  localparam int COMMIT_LIMIT  = 120;

  int commit_steps = 0;

  // A packet to a lane whose commit is pending has its header taken and is
  // then held, so the wait for its first data word spans the handshake.
  // The packet repeats the lane's own first write.
  task automatic measure_commit();
    logic [31:0] lane_set [$];
    real         start;
    int          length;

    target_packets(0, lane_set);
    if (lane_set.size() < 2 || lane_set[0][27:24] != 4'd1 || lane_set[0][7:0] == 8'd0) begin
      fail("the case has no write to lane 0 ahead of its commit");
      commit_steps = COMMIT_LIMIT;
      return;
    end
    length = int'(lane_set[0][7:0]) + 1;
    u_source.send_word(commit_word(0));
    start = $realtime;
    for (int word = 0; word < length; word++) begin
      u_source.send_word(lane_set[word]);
      if (word == 1)
        commit_steps = int'(($realtime - start) / rf_period) + COMMIT_MARGIN;
    end
    if (commit_steps > COMMIT_LIMIT) begin
      fail($sformatf("a commit holds lc_in for %0d clk_rf cycles", commit_steps - COMMIT_MARGIN));
      commit_steps = COMMIT_LIMIT;
    end
    $display("bench: a commit holds lc_in for %0d clk_rf cycles, resets stepped over %0d",
             commit_steps - COMMIT_MARGIN, commit_steps);
  endtask

  task automatic run_reset_min();
    bit          loaded;
    logic [31:0] commit [$];
    load_case("basic", loaded);
    if (!loaded)
      return;
    u_monitor.ready_percent = 100;
    u_source.gap_percent    = 0;
    start_watchdog(3 * COMMIT_LIMIT * 3_000.0);
    reset_both(RESET_MIN);
    configure();
    measure_commit();
    for (int kind = 0; kind < 3; kind++)
      for (int step = 0; step < commit_steps; step++) begin
        configure();
        commit = '{commit_word(step % 4)};
        u_source.send(commit);
        wait_rf_cycles(step);
        if (kind != 1)
          rst_rf_n = 1'b0;
        if (kind != 0)
          rst_lc_n = 1'b0;
        #(RESET_MIN);
        rst_rf_n = 1'b1;
        rst_lc_n = 1'b1;
      end
    configure();
    u_radio.start();
    drain();
  endtask

  // =========================================================================
  // Resets across the clock crossings
  // =========================================================================
  // Part B: rst_lc_n lands in each clk_rf cycle of a commit to lane 0.
  // The commit carries the same set as the one in force, so a lane that
  // kept either set receives every packet, and a cleared or mixed set
  // loses them. The shadow registers, which rst_lc_n clears, are then
  // written again without a commit, for the family reset of part A.
  // Part A: each reset alone while packets wait behind lc_out_ready = 0.
  // The windows, in percent of the scenario, hold the workload's first
  // round of packets for rst_lc_n and its second round for rst_rf_n, and
  // each leaves later packets to prove the recovery.
  localparam int LC_HOLD_FROM = 16;
  localparam int LC_HOLD_TO   = 34;
  localparam int RF_HOLD_FROM = 44;
  localparam int RF_HOLD_TO   = 63;

  task automatic run_r2();
    bit          loaded;
    logic [31:0] lane_set [$];
    logic [31:0] shadow_set [$];
    logic [31:0] commit [$];
    load_case("workload", loaded);
    if (!loaded)
      return;
    u_monitor.ready_percent = 80;
    u_source.gap_percent    = 0;
    start_watchdog(COMMIT_LIMIT * 3_000.0);
    reset_both(400.0);
    configure();
    measure_commit();
    target_packets(0, lane_set);
    for (int step = 0; step < commit_steps; step++) begin
      u_source.send(lane_set);
      commit = '{commit_word(0)};
      u_source.send(commit);
      wait_rf_cycles(step);
      rst_lc_n = 1'b0;
      #(RESET_MIN);
      rst_lc_n = 1'b1;
    end
    write_packets(shadow_set);
    u_source.send(shadow_set);

    u_radio.start();
    wait_sample(adc_samples / 100 * LC_HOLD_FROM);
    u_monitor.hold_ready_low = 1'b1;
    wait_sample(adc_samples / 100 * LC_HOLD_TO);
    controller_reset(RESET_MIN);
    write_packets(shadow_set);
    u_source.send(shadow_set);
    #(10_000.0);
    u_monitor.hold_ready_low = 1'b0;

    wait_sample(adc_samples / 100 * RF_HOLD_FROM);
    u_monitor.hold_ready_low = 1'b1;
    wait_sample(adc_samples / 100 * RF_HOLD_TO);
    family_reset(RESET_MIN);
    recommit();
    #(10_000.0);
    u_monitor.hold_ready_low = 1'b0;
    drain();
  endtask

  // =========================================================================
  // Commit during a packet
  // =========================================================================
  // The case writes the next hop into lane 0's shadow registers, and the
  // COMMIT goes out when PAYLOAD_BYTES bytes of the 2-DH5 are on air. Its
  // payload starts 16 us after the header (guard, reference symbol and EDR
  // sync sequence), and each byte takes four DQPSK symbols. LENGTH may
  // fall four bytes short for the decoder's pipeline (16 us) and run one
  // over for the commit handshake.
  localparam int  PAYLOAD_START  = 58 * 32 + 16 * 32;
  localparam int  BYTE_SAMPLES   = 4 * 32;
  localparam int  PAYLOAD_BYTES  = 60;
  localparam int  PIPELINE_BYTES = 4;
  localparam real ABORT_DEADLINE = 5_000.0;

  task automatic run_commit_mid_packet();
    bit          loaded;
    logic [31:0] commit [$];

    load_case("commit_mid_packet", loaded);
    if (!loaded)
      return;
    u_monitor.ready_percent = 100;
    u_source.gap_percent    = 0;
    start_watchdog(50_000.0);
    reset_both(400.0);
    configure();
    u_monitor.abort_lane  = 0;
    u_monitor.abort_index = 0;
    u_monitor.abort_low   = PAYLOAD_BYTES - PIPELINE_BYTES;
    u_monitor.abort_high  = PAYLOAD_BYTES + 1;
    u_radio.start();
    wait_sample(u_monitor.packet_sample[0][0] + PAYLOAD_START + PAYLOAD_BYTES * BYTE_SAMPLES);
    commit = '{commit_word(0)};
    u_source.send(commit);
    u_monitor.abort_deadline = $realtime + ABORT_DEADLINE;
    $display("bench: lane 0 committed to the next hop at scenario sample %0d (%0t)",
             u_radio.scenario_sample, $realtime);
    drain(1'b1);
  endtask

  // =========================================================================
  // Commit during a header
  // =========================================================================
  // Lane 0 is committed again with the set already in force halfway
  // through the DH1's header (4 us of trailer, then 27 of the header's
  // 54 us). The packet must end at once with HEC_OK 0 and LENGTH 0, and no
  // early record may come for it, since its HEC was never checked.
  localparam int HEADER_MIDDLE = (4 + 27) * 32;

  task automatic run_commit_in_header();
    bit          loaded;
    logic [31:0] commit [$];

    load_case("basic", loaded);
    if (!loaded)
      return;
    u_monitor.ready_percent = 100;
    u_source.gap_percent    = 0;
    start_watchdog(50_000.0);
    reset_both(400.0);
    configure();
    u_monitor.expect_header_abort(0, 0);
    u_radio.start();
    wait_sample(u_monitor.packet_sample[0][0] + HEADER_MIDDLE);
    commit = '{commit_word(0)};
    u_source.send(commit);
    u_monitor.abort_deadline = $realtime + ABORT_DEADLINE;
    $display("bench: lane 0 committed again in the header at scenario sample %0d (%0t)",
             u_radio.scenario_sample, $realtime);
    drain(1'b1);
  endtask

  // =========================================================================
  // ID record behind long records
  // =========================================================================
  // lc_out_ready is held low from 80 us before the second ID packet's sync
  // end, ahead of the end of the three long packets, until 20 us after it.
  // The ID record then waits behind the three long records. The hold gives
  // about 18 us from the hit and each record of 143 words 3 us more, so a
  // wait under 26 us means that the ID record did not come last.
  localparam int  ID_HOLD_BEFORE = 80 * 32;
  localparam int  ID_HOLD_AFTER  = 20 * 32;
  localparam real ID_WAIT_MIN    = 26_000.0;

  task automatic run_id_age();
    bit loaded;
    int id_sample;

    load_case("id_age", loaded);
    if (!loaded)
      return;
    if (u_monitor.packet_sample[3].size() < 2) begin
      fail("the case has no second ID packet on lane 3");
      return;
    end
    id_sample                 = u_monitor.packet_sample[3][1];
    u_monitor.ready_percent   = 100;
    u_source.gap_percent      = 0;
    u_monitor.largest_id_wait = 0.0;
    start_watchdog(50_000.0);
    reset_both(400.0);
    configure();
    u_radio.start();
    wait_sample(id_sample - ID_HOLD_BEFORE);
    u_monitor.hold_ready_low = 1'b1;
    wait_sample(id_sample + ID_HOLD_AFTER);
    u_monitor.hold_ready_low = 1'b0;
    drain(1'b1);
    $display("bench: the ID record was presented %.1f us after its hit",
             u_monitor.largest_id_wait / 1000.0);
    if (u_monitor.largest_id_wait < ID_WAIT_MIN)
      fail("the ID record did not wait behind the long records");
  endtask

  // =========================================================================
  // Family reset during a stalled read-out
  // =========================================================================
  // The read-out of the given lane's 3-DH5 stops after 100 payload words,
  // and rst_rf_n is pulsed at its minimum length while lc_out_ready stays
  // low. The lanes are committed again, and the port stays stalled until
  // the 2-DH1 packets have been received into the buffers.
  localparam int  CUT_AFTER_WORDS = 100;
  localparam real CUT_PAUSE       = 500.0;
  localparam int  SHORT_AIR       = 200 * 32;

  task automatic run_cut_readout(input int lane);
    bit loaded;
    int last_sample;

    load_case("cut_readout", loaded);
    if (!loaded)
      return;
    u_monitor.ready_percent = 100;
    u_source.gap_percent    = 0;
    start_watchdog(50_000.0);
    reset_both(400.0);
    configure();
    u_monitor.stall_lane  = lane;
    u_monitor.stall_words = CUT_AFTER_WORDS;
    u_monitor.cut_genuine = -1;
    u_radio.start();
    while (!u_monitor.stalled && !u_radio.scenario_done)
      @(posedge clk_lc);
    if (!u_monitor.stalled) begin
      fail($sformatf("lane %0d's long record never reached %0d payload words", lane, CUT_AFTER_WORDS));
      return;
    end
    #(CUT_PAUSE);
    family_reset(RESET_MIN);

    // Only the stalled packet may carry CUT
    for (int other = 0; other < 4; other++)
      if (other != lane)
        u_monitor.cut_allowed[other] = 1'b0;
    recommit();

    last_sample = 0;
    for (int other = 0; other < 4; other++)
      foreach (u_monitor.packet_sample[other][index])
        if (u_monitor.packet_sample[other][index] > last_sample)
          last_sample = u_monitor.packet_sample[other][index];
    wait_sample(last_sample + SHORT_AIR);
    u_monitor.hold_ready_low = 1'b0;
    drain(1'b1);
    if (u_monitor.cut_genuine < 0)
      fail($sformatf("lane %0d's stalled packet did not arrive with CUT", lane));
    else if (u_monitor.cut_genuine < u_monitor.cut_words)
      fail($sformatf("lane %0d's cut packet ends in %0d zero words where its stored words must follow",
                     lane, u_monitor.cut_words - u_monitor.cut_genuine));
  endtask

  // =========================================================================
  // CUT at the boundary of 12 words
  // =========================================================================
  // lc_out_ready falls when the given number of words of lane 0's first
  // record are still to come, and rst_rf_n is pulsed while the port is
  // stalled. With 12 or more the record must end with CUT, with fewer it
  // may also arrive whole, and in either case it must arrive.
  task automatic run_cut_boundary(input int words_left);
    bit loaded;
    int received;
    int cut;

    load_case("cut_boundary", loaded);
    if (!loaded)
      return;
    u_monitor.ready_percent = 100;
    u_source.gap_percent    = 0;
    start_watchdog(50_000.0);
    reset_both(400.0);
    configure();
    u_monitor.stall_lane  = 0;
    u_monitor.stall_left  = words_left;
    u_monitor.cut_genuine = -1;
    u_radio.start();
    while (!u_monitor.stalled && !u_radio.scenario_done)
      @(posedge clk_lc);
    if (!u_monitor.stalled) begin
      fail($sformatf("lane 0's record never had %0d words to come", words_left));
      return;
    end
    received = u_monitor.received_packets;
    cut      = u_monitor.cut_packets;
    #(CUT_PAUSE);
    family_reset(RESET_MIN);
    for (int lane = 1; lane < 4; lane++)
      u_monitor.cut_allowed[lane] = 1'b0;
    recommit();
    #(10_000.0);
    u_monitor.hold_ready_low = 1'b0;
    drain(1'b1);

    if (u_monitor.received_packets - received < 2)
      fail($sformatf("lane 0's record with %0d words to come at rst_rf_n did not arrive", words_left));
    else if (u_monitor.cut_packets > cut)
      $display("bench: lane 0's record with %0d words to come at rst_rf_n arrived with CUT", words_left);
    else
      $display("bench: lane 0's record with %0d words to come at rst_rf_n arrived whole without CUT",
               words_left);
  endtask

  // =========================================================================
  // Front-end sets
  // =========================================================================
  // After the case, in the radio's noise, the front end is written with the
  // sets below, each held for the given number of ADC samples. No packet is
  // expected. rf_gain is held to the reference throughout, and the lanes'
  // samples are held to theirs in the sample-level bench.
  localparam int FRONT_END_STEPS = 9;

  localparam logic [31:0] FRONT_END_WRITE = 32'h4100_0002;
  localparam logic [31:0] STEP_IQ [FRONT_END_STEPS] = '{
    32'h0000_4000, 32'h0000_4000, 32'h0300_3e00, 32'h0300_3e00, 32'hfd80_4180,
    32'hfd80_4180, 32'h0000_4000, 32'h0000_4000, 32'h0000_4000};
  localparam logic [31:0] STEP_DC_AGC [FRONT_END_STEPS] = '{
    32'h2018_4000, 32'h2019_2802, 32'h201b_7803, 32'h0a09_4009, 32'h150a_400b,
    32'h151a_1009, 32'h201c_4008, 32'h2018_4004, 32'h201a_4008};
  localparam int STEP_SAMPLES [FRONT_END_STEPS] = '{
    1200, 2000, 4500, 1500, 1500, 2500, 9000, 1500, 2000};

  task automatic run_front_end_sets();
    logic [31:0] words [$];
    bit          manual_seen [2];
    int          changes;
    logic [5:0]  last_gain;

    manual_seen = '{1'b0, 1'b0};
    changes     = 0;
    start_watchdog(200_000.0);
    for (int step = 0; step < FRONT_END_STEPS; step++) begin
      words = '{FRONT_END_WRITE, STEP_IQ[step], STEP_DC_AGC[step]};
      u_source.send(words);
      last_gain = rf_gain;
      for (int cycle = 0; cycle < 4 * STEP_SAMPLES[step]; cycle++) begin
        @(posedge clk_rf);
        if (rf_gain !== last_gain)
          changes++;
        last_gain = rf_gain;
        if (!STEP_DC_AGC[step][20] && rf_gain === STEP_DC_AGC[step][29:24])
          manual_seen[step == 3 ? 0 : 1] = 1'b1;
      end
      $display("bench: front-end set %h %h held for %0d ADC samples, rf_gain %0d",
               STEP_IQ[step], STEP_DC_AGC[step], STEP_SAMPLES[step], rf_gain);
    end
    $display("bench: rf_gain changed %0d times over the front-end sets", changes);
    if (!manual_seen[0] || !manual_seen[1])
      fail("rf_gain never took AGC_MANUAL while AGC_ENABLE was 0");
    if (changes < 8)
      fail($sformatf("rf_gain changed only %0d times over the front-end sets", changes));
    #(QUIET_TIME);
    u_monitor.final_check();
  endtask

  // =========================================================================
  // Run selection
  // =========================================================================
  initial begin
    void'($value$plusargs("period_ns=%f", rf_period));
    // The lane's own sign-off passes the clk_lane period, which is two clk_rf periods
    if ($test$plusargs("period_is_clk_lane"))
      rf_period = rf_period / 2.0;
    void'($value$plusargs("case_dir=%s", case_root));
    u_monitor.verbose    = $test$plusargs("verbose");
    u_monitor.old_format = $test$plusargs("old_format");
    void'($value$plusargs("rate_perturb=%d", u_monitor.rate_perturb));
    u_monitor.rf_period  = rf_period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = test_name.len() * 7919 + 17;
    void'($urandom(seed));
    $display("bench: test %s, seed %0d, clk_rf period %.4f ns", test_name, seed, rf_period);

    // Both resets fall after time zero, so that every register with an
    // asynchronous reset sees the edge from whatever state it starts in.
    #(1.0);

    case (test_name)
      "workload": begin
        plain_case("workload", 70, 0);
        report_rate();
      end
      "basic": begin
        plain_case("basic", 100, 0);
        run_disable();
        run_sync_error();
        run_sync_bits_and_step();
        run_commit_in_header();
      end
      "reset_rf": begin
        run_reset_rf();
        run_front_end_sets();
      end
      "reset_lc": begin
        run_reset_lc();
        run_shadow_reset();
      end
      "reset_min": begin
        run_reset_min();
        run_cut_boundary(12);
        run_cut_boundary(11);
      end
      "r1_3dh5": begin
        plain_case("r1_3dh5", 80, 10);
        run_id_age();
      end
      "r2": begin
        run_r2();
        run_cut_readout(0);
        run_cut_readout(1);
      end
      "r3_levels": begin
        run_r3_levels();
        run_agc_step();
      end
      "r6_commit": begin
        plain_case("r6_commit", 100, 0);
        run_commit_mid_packet();
      end
      "r7_image": begin
        u_monitor.lenient_lanes = 4'b0100;
        plain_case("r7_image_iq_reset", 100, 0);
        u_monitor.lenient_lanes = 4'b0000;
        plain_case("r7_image_iq_corrected", 100, 0);
      end
      "r8_hv1":    plain_case("r8_hv1", 100, 20);
      "agc_step":  run_agc_step();
      "edr_mix": begin
        plain_case("edr_mix", 75, 20);
        plain_case("dm1_fec", 100, 0);
        plain_case("edr_guard", 100, 0);
      end
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
