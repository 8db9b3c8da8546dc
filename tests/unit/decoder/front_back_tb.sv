// ---------------------------------------------------------------------------
// front_back_tb.sv : lane front and back end on model waveforms
// ---------------------------------------------------------------------------
module front_back_tb;

  localparam int MAX_SAMPLES = 1 << 20;
  localparam int MAX_WORDS   = 1 << 14;
  localparam int MAX_PACKETS = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #7.8125 clk = ~clk;

  int errors = 0;

  // =========================================================================
  // Stimulus and expected words
  // =========================================================================
  // settings: link word, sync word low and high, sample count
  // expected: packet count, then per packet a word count and (word, mask)
  // pairs: header, timestamp, payload words, trailer
  logic [31:0] settings [4];
  logic [23:0] samples  [MAX_SAMPLES];
  logic [31:0] expected [MAX_WORDS];
  logic [31:0] header_end [MAX_PACKETS];
  string       folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/decoder/vectors";
    end
    $readmemh({folder, "/lane_settings.hex"}, settings);
    $readmemh({folder, "/lane_samples.hex"}, samples);
    $readmemh({folder, "/lane_expected.hex"}, expected);
    $readmemh({folder, "/lane_header_end.hex"}, header_end);
  end

  // =========================================================================
  // Devices
  // =========================================================================
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic               sample_valid;
  logic               rx_active;
  logic               hold_gain;
  logic               hist_valid;
  logic signed [7:0]  hist_i;
  logic signed [7:0]  hist_q;
  logic [8:0]         hist_index;
  logic [7:0]         gain_code;
  logic               sync_found;
  logic [8:0]         sync_index;
  logic [6:0]         corr_peak;
  logic signed [11:0] freq_offset;
  logic               gfsk_bit_valid;
  logic               gfsk_bit;
  logic [31:0]        sample_count;
  logic               dec_start;
  logic               dec_word_valid;
  logic [31:0]        dec_word;
  logic               dec_done;
  logic               early_valid;
  logic [31:0]        dec_header;
  logic [31:0]        dec_timestamp;
  logic [31:0]        dec_status;

  bbrx_lane_front u_front (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_valid   (sample_valid),
    .sample_gain    (6'd32),
    .lane_enable    (1'b1),
    .sync_word      ({settings[2], settings[1]}),
    .corr_threshold (settings[0][24:18]),
    .rx_active      (rx_active),
    .hold_gain      (hold_gain),
    .hist_valid     (hist_valid),
    .hist_i         (hist_i),
    .hist_q         (hist_q),
    .hist_index     (hist_index),
    .gain_code      (gain_code),
    .sync_found     (sync_found),
    .sync_index     (sync_index),
    .corr_peak      (corr_peak),
    .freq_offset    (freq_offset),
    .gfsk_bit_valid (gfsk_bit_valid),
    .gfsk_bit       (gfsk_bit)
  );

  bbrx_lane_back u_back (
    .test_mode      (1'b0),
    .clk_lane       (clk),
    .clk_decode     (clk),
    .rst_n          (rst_n),
    .uap            (settings[0][7:0]),
    .whiten_init    (settings[0][14:8]),
    .id_mode        (settings[0][15]),
    .edr            (settings[0][16]),
    .sample_count   (sample_count),
    .hist_valid     (hist_valid),
    .hist_i         (hist_i),
    .hist_q         (hist_q),
    .hist_index     (hist_index),
    .gain_code      (gain_code),
    .sync_found     (sync_found),
    .sync_index     (sync_index),
    .corr_peak      (corr_peak),
    .freq_offset    (freq_offset),
    .gfsk_bit_valid (gfsk_bit_valid),
    .gfsk_bit       (gfsk_bit),
    .rx_active      (rx_active),
    .hold_gain      (hold_gain),
    .dec_start      (dec_start),
    .dec_word_valid (dec_word_valid),
    .dec_word       (dec_word),
    .dec_done       (dec_done),
    .dec_header     (dec_header),
    .dec_timestamp  (dec_timestamp),
    .dec_status     (dec_status),
    .abort          (1'b0),
    .early_valid    (early_valid),
    .early_header   (),
    .early_timestamp (),
    .early_status   ()
  );

  // =========================================================================
  // Samples at 16 MS/s, one in four cycles
  // =========================================================================
  int sample_pointer = 0;
  logic [1:0] phase = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_count <= '0;
    end else begin
      phase        <= phase + 2'd1;
      sample_valid <= (phase == 2'd0) && sample_pointer < int'(settings[3]);
      if (phase == 2'd0 && sample_pointer < int'(settings[3])) begin
        sample_i       <= samples[sample_pointer][23:12];
        sample_q       <= samples[sample_pointer][11:0];
        sample_pointer <= sample_pointer + 1;
        sample_count   <= sample_count + 32'd1;
      end
    end
  end

  // =========================================================================
  // Received packets
  // =========================================================================
  logic [31:0] words [$];
  int          word_start [MAX_PACKETS];
  logic [31:0] headers    [MAX_PACKETS];
  logic [31:0] trailers   [MAX_PACKETS];
  int          received = 0;

  always @(posedge clk) begin
    if (dec_start && received < MAX_PACKETS) begin
      word_start[received] <= words.size();
    end
    if (dec_word_valid) begin
      words.push_back(dec_word);
    end
    if (dec_done && received < MAX_PACKETS) begin
      headers[received]  <= dec_header;
      trailers[received] <= dec_status;
      received           <= received + 1;
    end
  end

  // Early record: from the end of the header on air (in lane samples) to the
  // decoder's pulse. The record output adds under 300 ns towards the
  // specification's 2 us at the lane port.
  localparam real EARLY_LIMIT_NS = 1700.0;

  int  early_count = 0;
  logic [31:0] expected_packets;

  assign expected_packets = expected[0];
  real early_worst_ns = 0.0;

  always @(posedge clk) begin
    if (early_valid) begin
      int  packet;
      int  end_sample;
      real latency_ns;
      packet     = -1;
      end_sample = 0;
      for (int index = 0; index < int'(expected_packets); index++) begin
        if (int'(header_end[index]) <= sample_pointer) begin
          packet     = index;
          end_sample = int'(header_end[index]);
        end
      end
      latency_ns = 62.5 * (sample_pointer - end_sample);
      if (packet < 0) begin
        latency_ns = 1.0e9;
      end
      early_count++;
      if (latency_ns > early_worst_ns) begin
        early_worst_ns = latency_ns;
      end
      if (latency_ns > EARLY_LIMIT_NS) begin
        errors++;
        $display("  early record %.0f ns after the end of the header of packet %0d", latency_ns, packet);
      end
    end
  end

  task automatic check(input string name, input logic [31:0] got, input logic [31:0] want,
                       input logic [31:0] mask);
    if (((got ^ want) & mask) !== 32'h0) begin
      errors++;
      $display("  %s: got %h, expected %h (mask %h)", name, got, want, mask);
    end
  endtask

  initial begin
    int pointer;
    int packets;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    wait (sample_pointer == int'(settings[3]));
    repeat (2000) @(posedge clk);

    packets = expected[0];
    pointer = 1;
    if (received != packets) begin
      errors++;
      $display("%0d packets received, expected %0d", received, packets);
    end
    for (int packet = 0; packet < packets && packet < received; packet++) begin
      int count;
      int errors_before;
      int length;
      errors_before = errors;
      count = expected[pointer];
      pointer++;
      check("header", headers[packet], expected[pointer], expected[pointer + 1]);
      length = (packet + 1 < received) ? word_start[packet + 1] - word_start[packet]
                                       : words.size() - word_start[packet];
      if (length != count - 3) begin
        errors++;
        $display("  %0d payload words, expected %0d", length, count - 3);
      end
      for (int index = 0; index < count - 3 && index < length; index++) begin
        check($sformatf("word %0d", index), words[word_start[packet] + index],
              expected[pointer + 4 + 2 * index], expected[pointer + 5 + 2 * index]);
      end
      check("trailer", trailers[packet], expected[pointer + 2 * count - 2], expected[pointer + 2 * count - 1]);
      $display("packet %0d: header %h trailer %h, %0d words, %s", packet, headers[packet],
               trailers[packet], length, (errors == errors_before) ? "ok" : "MISMATCH");
      pointer = pointer + 2 * count;
    end

    $display("%0d early records, at most %.0f ns after the end of the header on air", early_count, early_worst_ns);
    if (early_count != packets - 1) begin
      errors++;
      $display("  %0d early records, expected %0d (every packet but NULL)", early_count, packets - 1);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
