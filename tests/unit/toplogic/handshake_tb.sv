// ---------------------------------------------------------------------------
// handshake_tb.sv : four-phase crossing, transfers and resets
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module handshake_tb;

  localparam int WIDTH     = 26;
  localparam int TRANSFERS = 300;

  logic clk_source = 1'b0;
  logic clk_sink   = 1'b0;
  logic rst_source_raw_n = 1'b1;
  logic rst_sink_raw_n   = 1'b1;
  logic data_rst_n = 1'b1;

  always #10.4165 clk_source = ~clk_source;
  always #3.90625 clk_sink   = ~clk_sink;

  // -------------------------------------------------------------------------
  // Device
  // -------------------------------------------------------------------------
  logic             rst_source_n;
  logic             rst_sink_n;
  logic             source_clear;
  logic             sink_clear;
  logic             load_word = 1'b0;
  logic             send = 1'b0;
  logic [WIDTH-1:0] send_data = '0;
  logic             busy;
  logic             request;
  logic             acknowledge;
  logic [WIDTH-1:0] held_data;
  logic             load;
  logic [WIDTH-1:0] data_out;

  bbrx_reset_sync u_source_reset (
    .clk       (clk_source),
    .rst_in_n  (rst_source_raw_n),
    .test_mode (1'b0),
    .rst_out_n (rst_source_n)
  );

  bbrx_reset_sync u_sink_reset (
    .clk       (clk_sink),
    .rst_in_n  (rst_sink_raw_n),
    .test_mode (1'b0),
    .rst_out_n (rst_sink_n)
  );

  // each side's reset reaches the other side as a synchronous clear
  bbrx_reset_clear u_source_clear (
    .clk       (clk_source),
    .rst_in_n  (rst_sink_raw_n),
    .clear     (source_clear)
  );

  bbrx_reset_clear u_sink_clear (
    .clk       (clk_sink),
    .rst_in_n  (rst_source_raw_n),
    .clear     (sink_clear)
  );

  bbrx_handshake_source #(.WIDTH(WIDTH)) u_source (
    .clk         (clk_source),
    .rst_n       (rst_source_n),
    .clear       (source_clear),
    .load        (load_word),
    .send        (send),
    .send_data   (send_data),
    .busy        (busy),
    .request     (request),
    .acknowledge (acknowledge),
    .held_data   (held_data)
  );

  bbrx_handshake_sink #(.WIDTH(WIDTH), .RESET_VALUE(26'h2000000)) u_sink (
    .clk         (clk_sink),
    .rst_n       (rst_sink_n),
    .clear       (sink_clear),
    .data_rst_n  (data_rst_n),
    .request     (request),
    .acknowledge (acknowledge),
    .held_data   (held_data),
    .load        (load),
    .data_out    (data_out)
  );

  // -------------------------------------------------------------------------
  // Scoreboard
  // -------------------------------------------------------------------------
  // data_out may only ever hold the last word in force or the word in flight
  logic [WIDTH-1:0] word_in_force;
  logic [WIDTH-1:0] word_in_flight;
  int               loads  = 0;
  int               errors = 0;

  always @(posedge clk_sink) begin
    if (load && rst_sink_n) begin
      loads <= loads + 1;
    end
    if (data_rst_n && data_out !== word_in_force && data_out !== word_in_flight) begin
      $display("ERROR %0t data_out %h is neither %h nor %h", $time, data_out, word_in_force, word_in_flight);
      errors <= errors + 1;
    end
  end

  task automatic transfer(input logic [WIDTH-1:0] word);
    @(posedge clk_source);
    while (busy) @(posedge clk_source);
    #0.1;
    load_word      = 1'b1;
    send_data      = word;
    word_in_flight = word;
    @(posedge clk_source);
    #0.1;
    load_word = 1'b0;
    send = 1'b1;
    @(posedge clk_source);
    #0.1;
    send      = 1'b0;
    send_data = WIDTH'($urandom());
    @(posedge clk_source);
    while (busy) @(posedge clk_source);
    word_in_force = word;
  endtask

  // -------------------------------------------------------------------------
  // Runs
  // -------------------------------------------------------------------------
  int sent;
  int cut_at;
  int side;

  // the resets fall at 1 ns, so that every asynchronous reset acts at once
  initial begin
    #1;
    rst_source_raw_n = 1'b0;
    rst_sink_raw_n   = 1'b0;
    data_rst_n       = 1'b0;
  end

  initial begin
    word_in_force  = 26'h2000000;
    word_in_flight = 26'h2000000;
    #100;
    rst_source_raw_n = 1'b1;
    rst_sink_raw_n   = 1'b1;
    data_rst_n       = 1'b1;
    repeat (3) @(posedge clk_source);

    // back-to-back transfers
    for (sent = 0; sent < TRANSFERS; sent++) begin
      transfer(WIDTH'($urandom()));
      if (data_out !== word_in_force) begin
        $display("ERROR transfer %0d: data_out %h, expected %h", sent, data_out, word_in_force);
        errors++;
      end
    end
    repeat (4) @(posedge clk_sink);
    if (loads != TRANSFERS) begin
      $display("ERROR %0d loads for %0d transfers", loads, TRANSFERS);
      errors++;
    end

    // a reset of both sides, of the source alone and of the sink alone, in
    // each sink cycle of a transfer
    for (int run = 0; run < 72; run++) begin
      side   = run / 24;
      cut_at = run % 24;
      @(posedge clk_source);
      while (busy) @(posedge clk_source);
      word_in_flight = WIDTH'($urandom());
      @(negedge clk_source);
      load_word = 1'b1;
      send_data = word_in_flight;
      @(negedge clk_source);
      load_word = 1'b0;
      send = 1'b1;
      @(posedge clk_source);
      #0.1;
      send = 1'b0;
      repeat (cut_at) @(posedge clk_sink);
      #1.3;
      if (side != 2) rst_source_raw_n = 1'b0;
      if (side != 1) rst_sink_raw_n   = 1'b0;
      #250;
      rst_source_raw_n = 1'b1;
      rst_sink_raw_n   = 1'b1;
      if (data_out === word_in_flight) begin
        word_in_force = word_in_flight;
      end
      repeat (6) @(posedge clk_source);
      if (busy) begin
        $display("ERROR handshake still busy after reset %0d at sink cycle %0d", side, cut_at);
        errors++;
      end
      transfer(WIDTH'($urandom()));
      if (data_out !== word_in_force) begin
        $display("ERROR first transfer after reset %0d at sink cycle %0d lost", side, cut_at);
        errors++;
      end
    end

    // word in force returns to its reset value only on its own reset
    data_rst_n = 1'b0;
    #20;
    if (data_out !== 26'h2000000) begin
      $display("ERROR data reset gave %h", data_out);
      errors++;
    end
    word_in_force = 26'h2000000;
    data_rst_n    = 1'b1;

    if (errors == 0) begin
      $display("TEST PASS handshake");
    end else begin
      $error("TEST FAIL handshake: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("TEST FAIL handshake: watchdog");
    $finish;
  end

endmodule
