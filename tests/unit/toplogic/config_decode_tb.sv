// ---------------------------------------------------------------------------
// config_decode_tb.sv : configuration packets, commits, stalls and resets
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module config_decode_tb;

  localparam logic [3:0] OP_WRITE  = 4'd1;
  localparam logic [3:0] OP_COMMIT = 4'd2;
  localparam int         FE        = 4;

  logic clk_rf     = 1'b0;
  logic clk_lc     = 1'b0;
  logic rst_rf_n   = 1'b1;
  logic rst_lc_n   = 1'b1;
  logic adc_strobe = 1'b0;

  always #3.90625 clk_rf = ~clk_rf;
  always #10.4165 clk_lc = ~clk_lc;

  always @(posedge clk_rf) begin
    adc_strobe <= ($urandom_range(3) == 0);
  end

  // -------------------------------------------------------------------------
  // Device
  // -------------------------------------------------------------------------
  logic             clk_rf_root;
  logic             clk_lc_root;
  logic             rst_rf_sync_n;
  logic             rst_lc_sync_n;
  logic             link_clear_rf;
  logic             family_clear_lc;
  logic [31:0]      lc_in_data  = '0;
  logic             lc_in_valid = 1'b0;
  logic             lc_in_ready;
  logic [3:0]       cfg_valid;
  logic [3:0]       cfg_ready;
  logic [3:0][2:0]  cfg_addr;
  logic [3:0][31:0] cfg_data;
  logic [3:0]       cfg_last;
  logic [3:0][23:0] tuning_word;
  logic [3:0][1:0]  xbar_entry;
  logic [15:0]      iq_gain;
  logic [15:0]      iq_phase;
  logic [3:0]       dc_shift;
  logic [7:0]       agc_target;
  logic [3:0]       agc_window;
  logic             agc_enable;
  logic [5:0]       agc_manual;

  bbrx_clock_reset u_clock_reset (
    .clk_rf          (clk_rf),
    .clk_lc          (clk_lc),
    .scan_clk        (1'b0),
    .rst_rf_n        (rst_rf_n),
    .rst_lc_n        (rst_lc_n),
    .adc_strobe      (adc_strobe),
    .test_mode       (1'b0),
    .clk_rf_root     (clk_rf_root),
    .clk_lc_root     (clk_lc_root),
    .clk_adc         (),
    .clk_lane        (),
    .frame_cycle     (),
    .rst_rf_sync_n   (rst_rf_sync_n),
    .rst_lc_sync_n   (rst_lc_sync_n),
    .link_clear_rf   (link_clear_rf),
    .family_clear_lc (family_clear_lc)
  );

  bbrx_config_decode u_dut (
    .test_mode       (1'b0),
    .clk_lc          (clk_lc_root),
    .rst_lc_n        (rst_lc_sync_n),
    .family_clear    (family_clear_lc),
    .lc_in_data      (lc_in_data),
    .lc_in_valid     (lc_in_valid),
    .lc_in_ready     (lc_in_ready),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_last        (cfg_last),
    .clk_rf          (clk_rf_root),
    .rst_rf_n        (rst_rf_sync_n),
    .link_clear      (link_clear_rf),
    .tuning_word     (tuning_word),
    .xbar_entry      (xbar_entry),
    .iq_gain         (iq_gain),
    .iq_phase        (iq_phase),
    .dc_shift        (dc_shift),
    .agc_target      (agc_target),
    .agc_window      (agc_window),
    .agc_enable      (agc_enable),
    .agc_manual      (agc_manual)
  );

  int errors = 0;

  // =========================================================================
  // Reference registers
  // =========================================================================
  // Lane set: sync_lo, sync_hi, link (25 bits), tune (26 bits).
  // Front-end group: word 0, word 1 masked to its fields.
  localparam logic [31:0] DC_AGC_MASK  = 32'h3F1F_FF0F;
  localparam logic [31:0] IQ_RESET     = 32'h0000_4000;
  localparam logic [31:0] DC_AGC_RESET = 32'h201A_4008;

  logic [31:0] shadow       [4][4];
  logic [31:0] snapshot     [4][4];
  logic [31:0] fe_shadow    [2];
  logic [31:0] fe_snapshot  [2];
  logic [31:0] lane_set     [4][3];

  function automatic logic [31:0] lane_reset_value(int lane, int register);
    return (register == 3) ? {6'd0, 2'(lane), 24'd0} : 32'd0;
  endfunction

  task automatic reset_shadows();
    for (int lane = 0; lane < 4; lane++) begin
      for (int register = 0; register < 4; register++) begin
        shadow[lane][register] = lane_reset_value(lane, register);
      end
    end
    fe_shadow[0] = IQ_RESET;
    fe_shadow[1] = DC_AGC_RESET;
  endtask

  // the resets fall at 1 ns, so that every asynchronous reset acts at once
  initial begin
    #1;
    rst_rf_n = 1'b0;
    rst_lc_n = 1'b0;
  end

  initial begin
    reset_shadows();
    for (int lane = 0; lane < 4; lane++) begin
      snapshot[lane] = shadow[lane];
      lane_set[lane] = '{32'd0, 32'd0, 32'd0};
    end
    fe_snapshot = fe_shadow;
  end

  always @(negedge rst_lc_n) begin
    reset_shadows();
  end

  // =========================================================================
  // Link controller driver
  // =========================================================================
  // Packets are queued whole. A reset of the clk_lc side drops the rest of
  // the packet that was being sent.
  logic [31:0] tx_queue [$];
  int          tx_packet_words [$];
  int          words_left_in_packet = 0;
  int          gap_percent = 20;

  task automatic send_packet(input int target, input int op, input int address, input logic [31:0] data [$]);
    tx_queue.push_back({4'(target), 4'(op), 8'd0, 8'(address), 8'(data.size())});
    tx_packet_words.push_back(data.size() + 1);
    foreach (data[index]) begin
      tx_queue.push_back(data[index]);
    end
  endtask

  task automatic write_lane(input int lane, input int address, input logic [31:0] data [$]);
    send_packet(lane, OP_WRITE, address, data);
  endtask

  task automatic commit_lane(input int lane);
    logic [31:0] none [$];
    send_packet(lane, OP_COMMIT, 0, none);
  endtask

  always @(posedge clk_lc) begin
    if (lc_in_valid && lc_in_ready) begin
      void'(tx_queue.pop_front());
      words_left_in_packet = words_left_in_packet - 1;
      lc_in_valid <= 1'b0;
    end
    if (!rst_lc_n && words_left_in_packet > 0) begin
      while (words_left_in_packet > 0) begin
        void'(tx_queue.pop_front());
        words_left_in_packet = words_left_in_packet - 1;
      end
      lc_in_valid <= 1'b0;
    end else if ((!lc_in_valid || lc_in_ready) && tx_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
      if (words_left_in_packet == 0) begin
        words_left_in_packet = tx_packet_words.pop_front();
      end
      lc_in_valid <= 1'b1;
      lc_in_data  <= tx_queue[0];
    end
  end

  // =========================================================================
  // Reference parser
  // =========================================================================
  int          ref_remaining = 0;
  int          ref_target;
  int          ref_op;
  int          ref_address;
  int          watch_target = -1;
  logic        watch_busy_last = 1'b0;
  int          headers_held = 0;
  int          commits_sent [4] = '{0, 0, 0, 0};

  function automatic logic target_busy(int target);
    if (target < 4) begin
      return u_dut.lane_busy[target];
    end else if (target == FE) begin
      return u_dut.front_end_busy;
    end
    return 1'b0;
  endfunction

  always @(posedge clk_lc) begin
    // no word may move while the packet's target is still busy
    if (lc_in_valid && lc_in_ready && watch_target >= 0 && watch_busy_last) begin
      $display("ERROR %0t word accepted while target %0d still busy", $time, watch_target);
      errors++;
    end
    if (lc_in_valid && lc_in_ready) begin
      watch_target = -1;
    end
    // watching ends once the target is seen idle, before its own commit
    if (watch_target >= 0 && !target_busy(watch_target)) begin
      watch_target = -1;
    end
    watch_busy_last = 1'b1;

    if (!rst_lc_n) begin
      ref_remaining = 0;
    end else if (lc_in_valid && lc_in_ready) begin
      if (ref_remaining == 0) begin
        ref_target    = lc_in_data[31:28];
        ref_op        = lc_in_data[27:24];
        ref_address   = lc_in_data[15:8];
        ref_remaining = lc_in_data[7:0];
        watch_target  = ref_target;
        if (target_busy(ref_target)) begin
          headers_held++;
        end
        if (ref_target < 4 && ref_op == OP_COMMIT) begin
          snapshot[ref_target] = shadow[ref_target];
          commits_sent[ref_target]++;
        end
        if (ref_target == FE && ref_op == OP_WRITE && ref_remaining == 0) begin
          fe_snapshot = fe_shadow;
        end
      end else begin
        if (ref_op == OP_WRITE && ref_target < 4 && ref_address < 4) begin
          shadow[ref_target][ref_address] = lc_in_data & ((ref_address == 2) ? 32'h01FF_FFFF :
                                                          (ref_address == 3) ? 32'h03FF_FFFF : 32'hFFFF_FFFF);
        end
        if (ref_op == OP_WRITE && ref_target == FE && ref_address < 2) begin
          fe_shadow[ref_address] = lc_in_data & ((ref_address == 1) ? DC_AGC_MASK : 32'hFFFF_FFFF);
        end
        ref_address++;
        ref_remaining--;
        if (ref_target == FE && ref_op == OP_WRITE && ref_remaining == 0) begin
          fe_snapshot = fe_shadow;
        end
      end
    end
  end

  // =========================================================================
  // Lane models
  // =========================================================================
  // Each lane takes the three words, holds cfg_ready low for a few cycles
  // while the set crosses into its own clock, then puts the set in force.
  // The lane's port side is cleared as the decoder's is: at once by
  // rst_lc_n, and by the synchronized family clear.
  int          lane_applied [4] = '{0, 0, 0, 0};

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane_model
    logic [31:0] pending [3];
    logic [2:0]  received;
    int          delay;
    logic        was_valid = 1'b0;
    logic [31:0] was_data;
    logic [2:0]  was_addr;

    always @(negedge rst_rf_n) begin
      lane_set[lane][0] = 32'd0;
      lane_set[lane][1] = 32'd0;
      lane_set[lane][2] = 32'd0;
    end

    always @(posedge clk_lc or negedge rst_lc_sync_n) begin
      if (!rst_lc_sync_n || family_clear_lc) begin
        cfg_ready[lane] <= 1'b0;
        received  = 3'b000;
        delay     = 0;
        was_valid = 1'b0;
      end else begin
        // a word, once offered, stays until taken
        if (was_valid && !(cfg_valid[lane] && cfg_data[lane] == was_data && cfg_addr[lane] == was_addr)) begin
          $display("ERROR %0t lane %0d cfg word withdrawn", $time, lane);
          errors++;
        end
        was_valid = cfg_valid[lane] && !cfg_ready[lane];
        was_data  = cfg_data[lane];
        was_addr  = cfg_addr[lane];

        if (delay > 0) begin
          delay--;
          if (delay == 0) begin
            lane_set[lane]     = pending;
            lane_applied[lane]++;
            cfg_ready[lane] <= 1'b1;
          end
        end else if (cfg_valid[lane] && cfg_ready[lane]) begin
          pending[cfg_addr[lane]]  = cfg_data[lane];
          received[cfg_addr[lane]] = 1'b1;
          if (cfg_last[lane] != (cfg_addr[lane] == 3'd2)) begin
            $display("ERROR %0t lane %0d cfg_last on address %0d", $time, lane, cfg_addr[lane]);
            errors++;
          end
          if (cfg_last[lane]) begin
            if (received != 3'b111 || pending[0] != snapshot[lane][0] || pending[1] != snapshot[lane][1] ||
                pending[2] != snapshot[lane][2]) begin
              $display("ERROR %0t lane %0d set %h %h %h is not the committed %h %h %h", $time, lane,
                       pending[0], pending[1], pending[2], snapshot[lane][0], snapshot[lane][1], snapshot[lane][2]);
              errors++;
            end
            received = 3'b000;
            delay    = $urandom_range(12, 2);
            cfg_ready[lane] <= 1'b0;
          end
        end else begin
          cfg_ready[lane] <= 1'b1;
        end
      end
    end

    // registers in force on clk_rf change only to the committed value
    logic [25:0] tune_last;

    always @(posedge clk_rf) begin
      tune_last <= {xbar_entry[lane], tuning_word[lane]};
      if (rst_rf_n && {xbar_entry[lane], tuning_word[lane]} != tune_last &&
          {6'd0, xbar_entry[lane], tuning_word[lane]} != snapshot[lane][3]) begin
        $display("ERROR %0t lane %0d tuning %h is not the committed %h", $time, lane,
                 {xbar_entry[lane], tuning_word[lane]}, snapshot[lane][3]);
        errors++;
      end
    end
  end

  // =========================================================================
  // Front end and reset checks
  // =========================================================================
  logic [54:0] fe_last;
  logic [54:0] fe_now;

  function automatic logic [54:0] fe_pack(logic [31:0] group [2]);
    return {group[1][29:24], group[1][20], group[1][19:16], group[1][15:8], group[1][3:0], group[0]};
  endfunction

  assign fe_now = {agc_manual, agc_enable, agc_window, agc_target, dc_shift, iq_phase, iq_gain};

  always @(posedge clk_rf) begin
    fe_last <= fe_now;
    if (rst_rf_n && fe_now != fe_last && fe_now != fe_pack(fe_snapshot)) begin
      $display("ERROR %0t front end %h is not the written group %h", $time, fe_now, fe_pack(fe_snapshot));
      errors++;
    end
  end

  // Ready is low from the edge after the link controller reset or the
  // family clear is seen in clk_lc
  logic lc_seen_n    = 1'b1;
  logic family_seen  = 1'b0;

  always @(posedge clk_lc) begin
    if ((!lc_seen_n || family_seen) && lc_in_ready) begin
      $display("ERROR %0t lc_in_ready high during reset", $time);
      errors++;
    end
    lc_seen_n   <= rst_lc_sync_n;
    family_seen <= family_clear_lc;
  end

  // longest commit, from the start of the transfers to the acknowledgement
  realtime commit_started [4];
  realtime longest_commit = 0.0;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_commit_time
    always @(posedge clk_lc) begin
      if (u_dut.gen_lane[lane].commit) begin
        commit_started[lane] = $realtime;
      end else if (u_dut.lane_busy[lane] === 1'b0 && commit_started[lane] > 0.0) begin
        if (rst_rf_n && rst_lc_n && $realtime - commit_started[lane] > longest_commit) begin
          longest_commit = $realtime - commit_started[lane];
        end
        commit_started[lane] = 0.0;
      end
    end
  end

  // =========================================================================
  // Tasks
  // =========================================================================

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk_lc);
      if (tx_queue.size() == 0 && !lc_in_valid && u_dut.lane_busy == 4'b0000 && !u_dut.front_end_busy &&
          !u_dut.holding) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  task automatic check_in_force(input string what);
    for (int lane = 0; lane < 4; lane++) begin
      if ({6'd0, xbar_entry[lane], tuning_word[lane]} != shadow[lane][3]) begin
        $display("ERROR %s: lane %0d tuning %h, shadow %h", what, lane, {xbar_entry[lane], tuning_word[lane]}, shadow[lane][3]);
        errors++;
      end
      for (int register = 0; register < 3; register++) begin
        if (lane_set[lane][register] != shadow[lane][register]) begin
          $display("ERROR %s: lane %0d register %0d %h, shadow %h", what, lane, register, lane_set[lane][register],
                   shadow[lane][register]);
          errors++;
        end
      end
    end
    if (fe_now != fe_pack(fe_shadow)) begin
      $display("ERROR %s: front end %h, shadow %h", what, fe_now, fe_pack(fe_shadow));
      errors++;
    end
  endtask

  task automatic random_lane_set(input int lane);
    logic [31:0] data [$];
    data = '{$urandom(), $urandom(), $urandom(), $urandom()};
    write_lane(lane, 0, data);
  endtask

  task automatic random_front_end();
    logic [31:0] data [$];
    data = '{$urandom(), $urandom()};
    send_packet(FE, OP_WRITE, 0, data);
  endtask

  task automatic commit_all();
    for (int lane = 0; lane < 4; lane++) begin
      commit_lane(lane);
    end
    send_packet(FE, OP_WRITE, 0, '{});
  endtask

  // =========================================================================
  // Runs
  // =========================================================================
  int          offset;
  int          kind;
  realtime     released_at;
  realtime     first_accept_at = 0.0;

  always @(posedge clk_lc) begin
    if (lc_in_valid && lc_in_ready && first_accept_at == 0.0) begin
      first_accept_at = $realtime;
    end
  end

  int          lane;
  logic [31:0] extra [$];

  initial begin
    #300;
    rst_rf_n = 1'b1;
    rst_lc_n = 1'b1;
    #100;
    wait_idle();
    check_in_force("reset values");

    // writes and commits on every lane, front-end group
    for (lane = 0; lane < 4; lane++) begin
      random_lane_set(lane);
      commit_lane(lane);
    end
    random_front_end();
    wait_idle();
    check_in_force("first commits");

    // next hop right behind a commit, and a second commit while pending
    for (int round = 0; round < 20; round++) begin
      lane = $urandom_range(3);
      random_lane_set(lane);
      commit_lane(lane);
      random_lane_set(lane);
      commit_lane(lane);
      commit_lane(lane);
      random_front_end();
      random_front_end();
    end
    wait_idle();
    check_in_force("back-to-back commits");

    // reserved targets and ops, COMMIT to the front end, writes off the map
    extra = '{$urandom(), $urandom(), $urandom()};
    for (int target = 5; target < 16; target++) begin
      send_packet(target, OP_WRITE, 0, extra);
      send_packet(target, OP_COMMIT, 0, extra);
    end
    for (int op = 0; op < 16; op++) begin
      if (op != OP_WRITE && op != OP_COMMIT) begin
        send_packet(1, op, 0, extra);
        send_packet(FE, op, 0, extra);
      end
    end
    send_packet(FE, OP_COMMIT, 0, extra);
    send_packet(2, OP_COMMIT, 0, extra);
    write_lane(3, 3, '{$urandom(), $urandom(), $urandom(), $urandom()});
    write_lane(0, 255, '{$urandom(), $urandom(), $urandom()});
    send_packet(FE, OP_WRITE, 1, '{$urandom(), $urandom(), $urandom()});
    commit_lane(3);
    commit_lane(0);
    wait_idle();
    check_in_force("reserved packets");

    // each reset alone and both together, swept across a commit
    gap_percent = 0;
    for (kind = 0; kind < 3; kind++) begin
      for (offset = 0; offset < 128; offset++) begin
        lane = offset % 4;
        random_lane_set(lane);
        random_front_end();
        wait_idle();
        commit_lane(lane);
        send_packet(FE, OP_WRITE, 0, '{});
        while (!(lc_in_valid && lc_in_ready)) @(posedge clk_lc);
        #(offset * 3.90625 + 1.1);
        if (kind != 1) rst_rf_n = 1'b0;
        if (kind != 0) rst_lc_n = 1'b0;
        #250;
        // restore by commits, offered from before the release so that the
        // first word moves in the first cycle that the port allows
        commit_all();
        rst_rf_n = 1'b1;
        rst_lc_n = 1'b1;
        released_at = $realtime;
        first_accept_at = 0.0;
        wait_idle();
        if (first_accept_at == 0.0 || first_accept_at - released_at > 4 * 20.833) begin
          $display("ERROR reset kind %0d at offset %0d: first word %0.1f ns after the release", kind, offset,
                   first_accept_at - released_at);
          errors++;
        end
        check_in_force($sformatf("reset kind %0d at offset %0d", kind, offset));
      end
    end

    // random traffic
    gap_percent = 30;
    for (int packet = 0; packet < 400; packet++) begin
      case ($urandom_range(5))
        0: random_lane_set($urandom_range(3));
        1: commit_lane($urandom_range(3));
        2: random_front_end();
        3: write_lane($urandom_range(3), $urandom_range(5), '{$urandom(), $urandom()});
        4: send_packet($urandom_range(15), $urandom_range(15), $urandom_range(255), '{$urandom()});
        default: commit_lane($urandom_range(3));
      endcase
    end
    commit_all();
    wait_idle();
    check_in_force("random traffic");

    $display("longest commit %0.1f ns", longest_commit);
    $display("headers held %0d, sets applied %0d %0d %0d %0d", headers_held, lane_applied[0], lane_applied[1],
             lane_applied[2], lane_applied[3]);
    if (headers_held < 20) begin
      $display("ERROR only %0d headers were held", headers_held);
      errors++;
    end
    if (errors == 0) begin
      $display("TEST PASS config_decode");
    end else begin
      $error("TEST FAIL config_decode: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("TEST FAIL config_decode: watchdog");
    $finish;
  end

endmodule
