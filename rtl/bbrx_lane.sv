// ---------------------------------------------------------------------------
// bbrx_lane.sv : receive lane partition
// ---------------------------------------------------------------------------
module bbrx_lane #(
  parameter int CHANNEL_TAPS = 36
) (
  // clocks and resets
  input  logic        clk_lane,
  input  logic        clk_lc,
  input  logic        rst_rf_n,
  input  logic        rst_lc_n,

  // samples from the crossbar
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        smp_valid,
  input  logic [5:0]  smp_gain,

  // configuration write port
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [2:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic        cfg_last,

  // payload stream
  output logic        pay_valid,
  input  logic        pay_ready,
  output logic [31:0] pay_data,
  output logic        pay_last,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // =========================================================================
  // Accepted tap count
  // =========================================================================
  // Fewer taps miss the adjacent-channel cases and leave too much pulse
  // interference for 8DPSK, and more taps bring the early record later
  // than the Interface Description allows.

  if (CHANNEL_TAPS != 36) begin : g_taps_check
    $error("bbrx_lane: CHANNEL_TAPS is %0d, and the lane is accepted at 36 taps only", CHANNEL_TAPS);
  end

  // =========================================================================
  // Resets
  // =========================================================================
  // Each raw reset clears its own domain asynchronously. Where it also
  // clears handshake and ownership state of the other domain, it arrives
  // there as a synchronous clear on that domain's clock.

  logic rst_lane_n;
  logic rst_lc_sync_n;
  logic link_clear_lane;
  logic family_clear_lc;

  bbrx_reset_sync u_lane_reset (
    .clk       (clk_lane),
    .rst_in_n  (rst_rf_n),
    .test_mode (test_mode),
    .rst_out_n (rst_lane_n)
  );

  bbrx_reset_sync u_lc_reset (
    .clk       (clk_lc),
    .rst_in_n  (rst_lc_n),
    .test_mode (test_mode),
    .rst_out_n (rst_lc_sync_n)
  );

  bbrx_reset_clear u_link_clear (
    .clk       (clk_lane),
    .rst_in_n  (rst_lc_n),
    .clear     (link_clear_lane)
  );

  bbrx_reset_clear u_family_clear (
    .clk       (clk_lc),
    .rst_in_n  (rst_rf_n),
    .clear     (family_clear_lc)
  );

  // =========================================================================
  // Sample input and count
  // =========================================================================

  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic               sample_valid;
  logic [5:0]         sample_gain;
  logic [31:0]        sample_count;
  logic               clk_count;

  always_ff @(posedge clk_lane) begin
    sample_i    <= smp_i;
    sample_q    <= smp_q;
    sample_gain <= smp_gain;
  end

  always_ff @(posedge clk_lane or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  // The gate is also open during reset, so that the count is cleared where
  // a simulation from a random start sees no reset edge.
  bbrx_clock_gate u_count_gate (
    .clk         (clk_lane),
    .enable      (sample_valid | ~rst_lane_n),
    .test_enable (test_mode),
    .clk_gated   (clk_count)
  );

  always_ff @(posedge clk_count or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      sample_count <= '0;
    end else if (sample_valid) begin
      sample_count <= sample_count + 1'b1;
    end
  end

  // =========================================================================
  // Configuration
  // =========================================================================

  logic [63:0] sync_word;
  logic [7:0]  uap;
  logic [6:0]  whiten_init;
  logic        id_mode;
  logic        edr;
  logic        lane_enable;
  logic [6:0]  corr_threshold;
  logic        set_loaded;

  bbrx_lane_config u_config (
    .clk_lc          (clk_lc),
    .rst_lc_n        (rst_lc_sync_n),
    .family_clear    (family_clear_lc),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_last        (cfg_last),
    .clk_lane        (clk_lane),
    .rst_lane_n      (rst_lane_n),
    .link_clear      (link_clear_lane),
    .sync_word       (sync_word),
    .uap             (uap),
    .whiten_init     (whiten_init),
    .id_mode         (id_mode),
    .edr             (edr),
    .enable          (lane_enable),
    .corr_threshold  (corr_threshold),
    .loaded          (set_loaded)
  );

  // =========================================================================
  // Lane front
  // =========================================================================

  logic              rx_active;
  logic              hold_gain;
  logic              hist_valid;
  logic signed [7:0] hist_i;
  logic signed [7:0] hist_q;
  logic [8:0]        hist_index;
  logic [7:0]        gain_code;
  logic              sync_found;
  logic [8:0]        sync_index;
  logic [6:0]        corr_peak;
  logic signed [11:0] freq_offset;
  logic              gfsk_bit_valid;
  logic              gfsk_bit;

  bbrx_lane_front #(
    .CHANNEL_TAPS (CHANNEL_TAPS)
  ) u_front (
    .clk            (clk_lane),
    .rst_n          (rst_lane_n),
    .test_mode      (test_mode),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_valid   (sample_valid),
    .sample_gain    (sample_gain),
    .lane_enable    (lane_enable),
    .sync_word      (sync_word),
    .corr_threshold (corr_threshold),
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

  // =========================================================================
  // Demodulator and decoder
  // =========================================================================
  // The gate opens on sync_found itself, so the decoder is clocked on the
  // edge that samples it. rx_active then holds it open until the cycle
  // after dec_done, which clears every pulse towards the buffer. It is also
  // open during the family reset, so that the decoder's registers are
  // cleared even where a simulation from a random start sees no reset edge.

  logic        clk_decode;
  logic        dec_start;
  logic        dec_word_valid;
  logic [31:0] dec_word;
  logic        dec_done;
  logic [31:0] dec_header;
  logic [31:0] dec_timestamp;
  logic [31:0] dec_status;
  logic        early_valid;
  logic        packet_claimed;
  logic [31:0] early_header;
  logic [31:0] early_timestamp;
  logic [31:0] early_status;

  bbrx_clock_gate u_decode_gate (
    .clk         (clk_lane),
    .enable      (rx_active | sync_found | ~rst_lane_n),
    .test_enable (test_mode),
    .clk_gated   (clk_decode)
  );

  bbrx_lane_back u_back (
    .clk_lane       (clk_lane),
    .clk_decode     (clk_decode),
    .rst_n          (rst_lane_n),
    .test_mode      (test_mode),
    .uap            (uap),
    .whiten_init    (whiten_init),
    .id_mode        (id_mode),
    .edr            (edr),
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
    .abort          (set_loaded),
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
  // Payload buffers and stream
  // =========================================================================

  logic        buffer_valid;
  logic        buffer_ready;
  logic [31:0] buffer_data;
  logic        buffer_last;

  bbrx_payload_buffer u_payload (
    .clk_lane       (clk_lane),
    .rst_write_n    (rst_lane_n),
    .link_clear     (link_clear_lane),
    .dec_start      (dec_start),
    .dec_word_valid (dec_word_valid),
    .dec_word       (dec_word),
    .dec_done       (dec_done),
    .dec_header     (dec_header),
    .dec_timestamp  (dec_timestamp),
    .dec_status     (dec_status),
    .claimed        (packet_claimed),
    .clk_lc         (clk_lc),
    .rst_read_n     (rst_lc_sync_n),
    .family_clear   (family_clear_lc),
    .pay_valid      (buffer_valid),
    .pay_ready      (buffer_ready),
    .pay_data       (buffer_data),
    .pay_last       (buffer_last)
  );

  // An early record is passed on only for a packet that holds a payload
  // buffer. A packet dropped for want of one never gets its full record.
  bbrx_record_output u_record (
    .clk_lane           (clk_lane),
    .rst_write_n        (rst_lane_n),
    .link_clear         (link_clear_lane),
    .sample_count       (sample_count),
    .early_valid        (early_valid & packet_claimed),
    .early_header_in    (early_header),
    .early_timestamp_in (early_timestamp),
    .early_status_in    (early_status),
    .clk_lc             (clk_lc),
    .rst_read_n         (rst_lc_sync_n),
    .family_clear       (family_clear_lc),
    .buffer_valid       (buffer_valid),
    .buffer_ready       (buffer_ready),
    .buffer_data        (buffer_data),
    .buffer_last        (buffer_last),
    .pay_valid          (pay_valid),
    .pay_ready          (pay_ready),
    .pay_data           (pay_data),
    .pay_last           (pay_last)
  );

  // =========================================================================
  // Scan
  // =========================================================================
  // Chains are stitched after synthesis, which drives these pins.

  assign scan_out = '0;

endmodule
