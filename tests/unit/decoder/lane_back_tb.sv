// ---------------------------------------------------------------------------
// lane_back_tb.sv : packet decoding from model bit streams and samples
// ---------------------------------------------------------------------------
module lane_back_tb;

  // Lane front timing: detection up to 61 cycles after the history sample
  // four after the sync symbol's centre, and the first bit right after the
  // sample that ends the first trailer symbol, a few cycles later.
  localparam int DETECTION_DELAY = 4;
  localparam int DETECTION_CYCLES = 60;
  localparam int STREAM_WORDS    = 1 << 18;

  // The reference symbol is centred 512 samples after the last sync symbol,
  // and its reads start once the third sample after that centre is written.
  localparam int SEARCH_TRIGGER = 515;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #7.8125 clk = ~clk;

  int errors = 0;
  int cycle  = 0;

  // =========================================================================
  // Stimulus and expected words
  // =========================================================================
  // Per packet: link word, frequency offset and abort point, bit count and
  // bits, sample count, sync offset and samples, expected word count and
  // (word, mask) pairs: header, timestamp, payload words, trailer. The abort
  // point counts GFSK bits, or with bit 15 set clk_lane cycles after the one
  // that presents the reference symbol's trigger sample on hist_valid.
  logic [31:0] stream [STREAM_WORDS];

  string folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/decoder/vectors";
    end
    $readmemh({folder, "/packets.hex"}, stream);
  end

  // =========================================================================
  // Device
  // =========================================================================
  logic [7:0]  uap;
  logic [6:0]  whiten_init;
  logic        id_mode;
  logic        edr;
  logic [31:0] sample_count;
  logic        hist_valid;
  logic [7:0]  hist_i;
  logic [7:0]  hist_q;
  logic [8:0]  hist_index;
  logic        sync_found;
  logic [8:0]  sync_index;
  logic [11:0] freq_offset;
  logic        gfsk_bit_valid;
  logic        gfsk_bit;
  logic        rx_active;
  logic        hold_gain;
  logic        dec_start;
  logic        dec_word_valid;
  logic [31:0] dec_word;
  logic        dec_done;
  logic [31:0] dec_header;
  logic [31:0] dec_timestamp;
  logic [31:0] dec_status;
  logic        abort = 1'b0;
  logic        early_valid;
  logic [31:0] early_header;
  logic [31:0] early_timestamp;
  logic [31:0] early_status;

  // =========================================================================
  // Decoder clock gate
  // =========================================================================
  // With +gated the decoder clock runs only from sync_found until rx_active
  // falls, as the lane's own gate will run it.
  logic gated;
  logic gate_open;
  logic clk_decode;

  initial begin
    gated = $test$plusargs("gated");
  end

  always_latch begin
    if (!clk) begin
      gate_open = !gated || sync_found || rx_active;
    end
  end

  assign clk_decode = clk & gate_open;

  int decode_edges = 0;

  always @(posedge clk_decode) begin
    decode_edges <= decode_edges + 1;
  end

  bbrx_lane_back dut (
    .test_mode      (1'b0),
    .clk_lane       (clk),
    .clk_decode     (clk_decode),
    .rst_n          (rst_n),
    .uap            (uap),
    .whiten_init    (whiten_init),
    .id_mode        (id_mode),
    .edr            (edr),
    .sample_count   (sample_count),
    .hist_valid     (hist_valid),
    .hist_i         (hist_i),
    .hist_q         (hist_q),
    .hist_index     (hist_index),
    .gain_code      (8'h5A),
    .sync_found     (sync_found),
    .sync_index     (sync_index),
    .corr_peak      (7'd61),
    .freq_offset    (freq_offset),
    .gfsk_bit_valid (gfsk_bit_valid),
    .gfsk_bit       (gfsk_bit),
    .rx_active      (rx_active),
    .hold_gain      (hold_gain),
    .abort          (abort),
    .dec_start      (dec_start),
    .dec_word_valid (dec_word_valid),
    .dec_word       (dec_word),
    .dec_done       (dec_done),
    .dec_header     (dec_header),
    .dec_timestamp  (dec_timestamp),
    .dec_status     (dec_status),
    .early_valid    (early_valid),
    .early_header   (early_header),
    .early_timestamp (early_timestamp),
    .early_status   (early_status)
  );

  // =========================================================================
  // Lane front stand-in
  // =========================================================================
  // One history sample every eight cycles, and one GFSK decision per symbol
  // from the trailer on, each placed DETECTION_DELAY samples after its centre.
  logic [2:0] tick;
  int         written;
  logic       armed;
  int         sync_sample;
  int         sample_base;
  int         sample_total;
  int         sample_pointer;
  int         bit_total;
  int         bit_pointer;
  logic [31:0] detected_count;
  int          detection_timer = 0;
  int          bits_sent;
  int          abort_after = 0;
  logic        abort_in_search = 1'b0;
  int          abort_timer = 0;
  int          header_end_cycle = -1;

  function automatic logic [15:0] sample_at(input int position);
    if (armed && position >= sample_base && position < sample_base + sample_total) begin
      return stream[sample_pointer + position - sample_base][15:0];
    end
    return 16'h0000;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick           <= '0;
      written        <= 0;
      hist_valid     <= 1'b0;
      hist_index     <= '0;
      hist_i         <= '0;
      hist_q         <= '0;
      sync_found     <= 1'b0;
      sync_index     <= '0;
      gfsk_bit_valid <= 1'b0;
      gfsk_bit       <= 1'b0;
      sample_count   <= '0;
    end else begin
      int since;
      logic [15:0] value;
      tick           <= tick + 3'd1;
      hist_valid     <= (tick == 3'd0);
      sync_found     <= 1'b0;
      gfsk_bit_valid <= 1'b0;
      if (tick[1:0] == 2'd0) begin
        sample_count <= sample_count + 32'd1;
      end
      if (tick == 3'd0) begin
        value      = sample_at(written);
        hist_index <= 9'(written);
        hist_i     <= value[15:8];
        hist_q     <= value[7:0];
        written    <= written + 1;
        if (armed && abort_in_search && written == sync_sample + SEARCH_TRIGGER) begin
          abort_timer <= abort_after;
        end
      end
      since = written - 1 - sync_sample - DETECTION_DELAY;
      if (armed && tick == 3'd3 && since == 0) begin
        detection_timer <= DETECTION_CYCLES;
      end
      if (detection_timer == 1) begin
        sync_found     <= 1'b1;
        sync_index     <= 9'(sync_sample);
        detected_count <= sample_count;
      end
      if (detection_timer != 0) begin
        detection_timer <= detection_timer - 1;
      end
      if (armed && tick == 3'd3 && since >= 8 && since % 8 == 0 && since / 8 <= bit_total) begin
        gfsk_bit_valid <= 1'b1;
        gfsk_bit       <= stream[bit_pointer + (since / 8 - 1) / 32][(since / 8 - 1) % 32];
        bits_sent      = since / 8;
        // the last header bit is the 58th after the access code
        if (bits_sent == 58) begin
          header_end_cycle <= cycle;
        end
        if (!abort_in_search && abort_after != 0 && bits_sent == abort_after) begin
          abort_timer <= 6;
        end
      end
      abort <= abort_timer == 1;
      if (abort_timer != 0) begin
        abort_timer <= abort_timer - 1;
      end
    end
  end

  // =========================================================================
  // Output capture
  // =========================================================================
  logic [31:0] received [$];
  int          starts = 0;
  int          dones = 0;
  logic        in_packet = 1'b0;

  int skipped = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
    end
    if (dec_start) begin
      starts <= starts + 1;
      if (in_packet) begin
        errors++;
        $display("dec_start inside a packet");
      end
      in_packet <= 1'b1;
    end
    if (dec_word_valid) begin
      received.push_back(dec_word);
      if (!in_packet) begin
        errors++;
        $display("word outside a packet");
      end
    end
    if (dec_done) begin
      dones <= dones + 1;
      in_packet <= 1'b0;
    end
  end

  // Early record pulses of the current packet
  int          early_count = 0;
  int          early_cycle;
  logic [31:0] early_header_seen;
  logic [31:0] early_timestamp_seen;
  logic [31:0] early_status_seen;

  always @(posedge clk) begin
    if (early_valid) begin
      early_count          <= early_count + 1;
      early_cycle          <= cycle;
      early_header_seen    <= early_header;
      early_timestamp_seen <= early_timestamp;
      early_status_seen    <= early_status;
    end
  end

  function automatic logic payload_type(input logic [31:0] header);
    logic [3:0] type_code;
    type_code = header[27:24];
    if (type_code == 4'd3 || type_code == 4'd4 || type_code == 4'd5 || type_code == 4'd11 || type_code == 4'd15) begin
      return 1'b1;
    end
    return header[29] && (type_code == 4'd8 || type_code == 4'd10 || type_code == 4'd14);
  endfunction

  // Words must be at least eight cycles apart.
  int last_word_cycle = -100;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dec_word_valid) begin
      if (cycle - last_word_cycle < 8) begin
        errors++;
        $display("words %0d cycles apart", cycle - last_word_cycle);
      end
      last_word_cycle <= cycle;
    end
  end

  // No control output may be unknown once reset has acted.
  always @(posedge clk) begin
    if (rst_n && $isunknown({rx_active, hold_gain, dec_start, dec_word_valid, dec_done})) begin
      errors++;
      $display("unknown control output at cycle %0d", cycle);
    end
  end

  // =========================================================================
  // Packet sequence
  // =========================================================================
  task automatic check(input string name, input logic [31:0] got, input logic [31:0] expected,
                       input logic [31:0] mask);
    if (((got ^ expected) & mask) !== 32'h0) begin
      errors++;
      $display("  %s: got %h, expected %h (mask %h)", name, got, expected, mask);
    end
  endtask

  initial begin
    int pointer;
    int packets;
    armed        = 1'b0;
    sync_sample  = 0;
    sample_base  = 0;
    sample_total = 0;
    bit_total    = 0;
    uap          = '0;
    whiten_init  = '0;
    id_mode      = 1'b0;
    edr          = 1'b0;
    freq_offset  = '0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    packets = stream[0];
    pointer = 1;
    for (int packet = 0; packet < packets; packet++) begin
      int   expected_count;
      int   sync_offset;
      int   errors_before;
      logic reset_in_packet;
      errors_before = errors;

      uap         = stream[pointer][7:0];
      whiten_init = stream[pointer][14:8];
      id_mode     = stream[pointer][15];
      edr         = stream[pointer][16];
      reset_in_packet = stream[pointer][31];
      freq_offset = stream[pointer + 1][11:0];
      abort_after = stream[pointer + 1][31:16];
      abort_in_search = stream[pointer + 1][15];
      bit_total   = stream[pointer + 2];
      bit_pointer = pointer + 3;
      pointer     = bit_pointer + (bit_total + 31) / 32;
      sample_total   = stream[pointer];
      sync_offset    = stream[pointer + 1];
      sample_pointer = pointer + 2;
      pointer        = sample_pointer + sample_total;
      expected_count = stream[pointer];
      pointer++;

      received.delete();

      // a commit while idle must not touch the decoder
      early_count = 0;
      @(posedge clk);
      abort <= 1'b1;
      @(posedge clk);
      abort <= 1'b0;
      repeat (2) @(posedge clk);
      if (rx_active !== 1'b0 || early_count != 0) begin
        errors++;
        $display("  packet %0d: a commit while idle started something", packet);
      end
      header_end_cycle = -1;
      @(posedge clk);
      sample_base = written + 4;
      sync_sample = sample_base + sync_offset;
      armed       = 1'b1;

      if (reset_in_packet) begin
        // Reset 40 symbols into the packet: nothing more may come out of it.
        wait (sync_found);
        repeat (40 * 64) @(posedge clk);
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        rst_n = 1'b1;
        armed = 1'b0;
        repeat (400) @(posedge clk);
        if (rx_active !== 1'b0 || dones != packet - skipped || received.size() > 10) begin
          errors++;
          $display("  packet %0d: decoder still busy after reset", packet);
        end
        $display("packet %0d: reset in mid-packet, %s", packet, (errors == errors_before) ? "ok" : "MISMATCH");
        pointer = pointer + 2 * expected_count;
        skipped++;
        continue;
      end

      fork
        begin
          wait (dones == packet + 1 - skipped);
        end
        begin
          repeat (400000) @(posedge clk);
          errors++;
          $display("  packet %0d: no dec_done", packet);
        end
      join_any
      disable fork;
      armed = 1'b0;

      // rx_active must fall right after the packet.
      repeat (4) @(posedge clk);
      if (rx_active !== 1'b0 || hold_gain !== 1'b0) begin
        errors++;
        $display("  packet %0d: rx_active still high", packet);
      end

      check("header", dec_header, stream[pointer], stream[pointer + 1]);
      check("timestamp", dec_timestamp, detected_count, 32'hFFFF_FFFF);
      if (received.size() != expected_count - 3) begin
        errors++;
        $display("  packet %0d: %0d payload words, expected %0d", packet, received.size(), expected_count - 3);
      end
      for (int index = 0; index < expected_count - 3 && index < received.size(); index++) begin
        check($sformatf("word %0d", index), received[index], stream[pointer + 4 + 2 * index],
              stream[pointer + 5 + 2 * index]);
      end
      check("trailer", dec_status, stream[pointer + 2 * expected_count - 2],
            stream[pointer + 2 * expected_count - 1]);
      if (dec_status[15:8] !== 8'h5A || dec_status[6:0] !== 7'd61) begin
        errors++;
        $display("  packet %0d: gain or peak not carried", packet);
      end

      // Early record: a header that passed its HEC and names a type with a payload
      if (stream[pointer][28] && !stream[pointer][17] && payload_type(stream[pointer])) begin
        if (early_count != 1) begin
          errors++;
          $display("  packet %0d: %0d early records, expected 1", packet, early_count);
        end else begin
          check("early header", early_header_seen, {stream[pointer][31:17], 1'b1, 16'h0000}, 32'hFFFF_FFFF);
          check("early timestamp", early_timestamp_seen, detected_count, 32'hFFFF_FFFF);
          check("early trailer", early_status_seen, 32'h0000_5A3D, 32'hFFFF_FFFF);
          if (header_end_cycle < 0 || early_cycle - header_end_cycle > 8 || early_cycle < header_end_cycle) begin
            errors++;
            $display("  packet %0d: early record %0d cycles after the last header bit", packet,
                     early_cycle - header_end_cycle);
          end
        end
      end else if (early_count != 0) begin
        errors++;
        $display("  packet %0d: %0d early records, expected none", packet, early_count);
      end
      pointer = pointer + 2 * expected_count;

      $display("packet %0d: header %h trailer %h, %0d words, %0d early, %s", packet, dec_header, dec_status,
               received.size(), early_count, (errors == errors_before) ? "ok" : "MISMATCH");
      repeat (50) @(posedge clk);
    end

    $display("decoder clock ran %0d of %0d cycles", decode_edges, cycle);
    if (gated && decode_edges >= cycle) begin
      errors++;
      $display("decoder clock was never stopped");
    end
    if (starts != packets || dones != packets - skipped) begin
      errors++;
      $display("%0d starts and %0d dones for %0d packets", starts, dones, packets);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
