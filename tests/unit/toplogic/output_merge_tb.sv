// ---------------------------------------------------------------------------
// output_merge_tb.sv : packet round robin, back-pressure and reset
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module output_merge_tb;

  logic clk_lc   = 1'b0;
  logic rst_lc_n = 1'b1;

  always #10.4165 clk_lc = ~clk_lc;

  // -------------------------------------------------------------------------
  // Device
  // -------------------------------------------------------------------------
  logic [3:0]       pay_valid = '0;
  logic [3:0]       pay_ready;
  logic [3:0][31:0] pay_data  = '0;
  logic [3:0]       pay_last  = '0;
  logic [31:0]      lc_out_data;
  logic             lc_out_valid;
  logic             lc_out_ready = 1'b0;
  logic             rst_sync_n;

  bbrx_reset_sync u_reset (
    .clk       (clk_lc),
    .rst_in_n  (rst_lc_n),
    .test_mode (1'b0),
    .rst_out_n (rst_sync_n)
  );

  bbrx_output_merge u_dut (
    .clk_lc       (clk_lc),
    .rst_lc_n     (rst_sync_n),
    .pay_valid    (pay_valid),
    .pay_ready    (pay_ready),
    .pay_data     (pay_data),
    .pay_last     (pay_last),
    .lc_out_data  (lc_out_data),
    .lc_out_valid (lc_out_valid),
    .lc_out_ready (lc_out_ready)
  );

  int errors = 0;

  // =========================================================================
  // Lane sources
  // =========================================================================
  // Packet: header (LANE bits 0, length in 10:0), timestamp, payload, trailer.
  // Every word carries the lane and a sequence number, so that a word from
  // another packet is seen at once.
  typedef logic [31:0] word_queue_t [$];

  word_queue_t to_send  [4];
  word_queue_t expected [4];
  int          sequence_number [4] = '{0, 0, 0, 0};
  int          lane_gap_percent = 30;
  int          sink_stall_percent = 30;

  task automatic queue_packet(input int lane);
    int          payload_words;
    logic [31:0] word;
    payload_words = $urandom_range(6);
    sequence_number[lane]++;
    for (int index = 0; index < payload_words + 3; index++) begin
      word = {2'b00, 2'(lane), 12'(sequence_number[lane]), 5'(index), 11'(payload_words * 4)};
      if (index == 0) begin
        word[27:24] = 4'($urandom());
      end
      to_send[lane].push_back(word);
      expected[lane].push_back(word);
    end
    // trailer marked by bit 31
    to_send[lane][$][31]  = 1'b1;
    expected[lane][$][31] = 1'b1;
  endtask

  for (genvar lane = 0; lane < 4; lane++) begin : gen_source
    always @(posedge clk_lc or negedge rst_lc_n) begin
      if (!rst_lc_n) begin
        // the lane's own read side restarts too: drop the packet in flight
        while (to_send[lane].size() > 0 && to_send[lane][0][15:11] != 5'd0) begin
          void'(to_send[lane].pop_front());
        end
        pay_valid[lane] <= 1'b0;
      end else begin
        if (pay_valid[lane] && pay_ready[lane]) begin
          void'(to_send[lane].pop_front());
        end
        if (pay_valid[lane] && !pay_ready[lane]) begin
          // hold the word
        end else if (to_send[lane].size() > 0 && $urandom_range(99) >= lane_gap_percent) begin
          pay_valid[lane] <= 1'b1;
          pay_data[lane]  <= to_send[lane][0];
          pay_last[lane]  <= to_send[lane][0][31] && to_send[lane][0][15:11] != 5'd0;
        end else begin
          pay_valid[lane] <= 1'b0;
        end
      end
    end
  end

  // =========================================================================
  // lc_out sink
  // =========================================================================
  int          current_lane = -1;
  int          packets_out  = 0;
  int          lane_order [$];
  logic        last_valid = 1'b0;
  logic [31:0] last_data;
  logic        last_ready;

  always @(posedge clk_lc) begin
    // a word, once offered, stays until taken
    if (last_valid && !last_ready && !(lc_out_valid && lc_out_data == last_data) && rst_sync_n) begin
      $display("ERROR %0t lc_out word withdrawn", $time);
      errors++;
    end
    last_valid = lc_out_valid;
    last_data  = lc_out_data;
    last_ready = lc_out_ready;

    if (lc_out_valid && lc_out_ready) begin
      if (current_lane < 0) begin
        current_lane = lc_out_data[31:30];
        lane_order.push_back(current_lane);
        if (lc_out_data[29:28] != 2'(current_lane)) begin
          $display("ERROR %0t header LANE %0d on a packet of lane %0d", $time, current_lane, lc_out_data[29:28]);
          errors++;
        end
      end
      if (expected[current_lane].size() == 0) begin
        $display("ERROR %0t word %h from lane %0d not expected", $time, lc_out_data, current_lane);
        errors++;
      end else begin
        logic [31:0] want;
        want = expected[current_lane].pop_front();
        if (want[15:11] == 5'd0) begin
          want[31:30] = 2'(current_lane);
        end
        if (lc_out_data != want) begin
          $display("ERROR %0t lane %0d word %h, expected %h", $time, current_lane, lc_out_data, want);
          errors++;
        end
        if (want[31] && want[15:11] != 5'd0) begin
          current_lane = -1;
          packets_out++;
        end
      end
    end
    lc_out_ready <= ($urandom_range(99) >= sink_stall_percent);
  end

  // Every header reaches lc_out one cycle after the edge that takes it, so
  // the lane can count that wait into AGE.
  int cycle = 0;
  int header_taken [4];
  int header_delay_errors = 0;
  logic previous_valid = 1'b0;
  logic header_due = 1'b1;
  int   due_lane;

  always @(posedge clk_lc) begin
    cycle <= cycle + 1;
    for (int lane = 0; lane < 4; lane++) begin
      if (pay_valid[lane] && pay_ready[lane] && pay_data[lane][15:11] == 5'd0 && rst_sync_n) begin
        header_taken[lane] = cycle;
      end
    end
    if (lc_out_valid && !previous_valid && rst_sync_n && lc_out_data[15:11] == 5'd0) begin
      if (cycle - 1 - header_taken[lc_out_data[31:30]] != 1) begin
        errors++;
        header_delay_errors++;
        $display("ERROR %0t header of lane %0d on lc_out %0d cycles after it was taken", $time, lc_out_data[31:30],
                 cycle - 1 - header_taken[lc_out_data[31:30]]);
      end
    end
    previous_valid = lc_out_valid;
  end

  always @(posedge clk_lc) begin
    if (!rst_lc_n && (lc_out_valid || pay_ready != 4'b0000)) begin
      $display("ERROR %0t lc_out_valid %b pay_ready %b in reset", $time, lc_out_valid, pay_ready);
      errors++;
    end
  end

  // =========================================================================
  // Tasks
  // =========================================================================

  task automatic wait_drained();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(posedge clk_lc);
      if (to_send[0].size() + to_send[1].size() + to_send[2].size() + to_send[3].size() == 0 && !lc_out_valid &&
          pay_valid == 4'b0000) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (expected[lane].size() != 0) begin
        $display("ERROR lane %0d: %0d words never delivered", lane, expected[lane].size());
        errors++;
        expected[lane].delete();
      end
    end
  endtask

  // =========================================================================
  // Runs
  // =========================================================================
  int packets_before;

  // the resets fall at 1 ns, so that every asynchronous reset acts at once
  initial begin
    #1;
    rst_lc_n = 1'b0;
  end

  initial begin
    #100;
    rst_lc_n = 1'b1;

    // every lane backlogged: strict rotation
    lane_gap_percent   = 0;
    sink_stall_percent = 40;
    for (int round = 0; round < 30; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        queue_packet(lane);
      end
    end
    wait_drained();
    for (int index = 0; index < lane_order.size(); index++) begin
      if (index > 0 && lane_order[index] != ((lane_order[index - 1] + 1) % 4)) begin
        $display("ERROR packet %0d from lane %0d after lane %0d with every lane waiting", index, lane_order[index],
                 lane_order[index - 1]);
        errors++;
      end
    end

    // random arrivals and heavy back-pressure
    lane_gap_percent   = 50;
    sink_stall_percent = 70;
    for (int packet = 0; packet < 300; packet++) begin
      queue_packet($urandom_range(3));
    end
    wait_drained();

    // reset in mid-traffic, then traffic in the first cycle after it ends
    lane_gap_percent   = 10;
    sink_stall_percent = 20;
    for (int cut = 0; cut < 12; cut++) begin
      for (int packet = 0; packet < 12; packet++) begin
        queue_packet($urandom_range(3));
      end
      repeat (10 + cut * 7) @(posedge clk_lc);
      #3;
      rst_lc_n = 1'b0;
      #1;
      for (int lane = 0; lane < 4; lane++) begin
        expected[lane] = to_send[lane];
      end
      current_lane = -1;
      #250;
      rst_lc_n = 1'b1;
      wait_drained();
    end

    packets_before = packets_out;
    $display("packets delivered %0d", packets_out);
    if (errors == 0 && packets_out > 500) begin
      $display("TEST PASS output_merge");
    end else begin
      $error("TEST FAIL output_merge: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $error("TEST FAIL output_merge: watchdog");
    $finish;
  end

endmodule
