// ---------------------------------------------------------------------------
// bbrx_lane_back.sv : sample history, demodulator and packet decoder
// ---------------------------------------------------------------------------
module bbrx_lane_back (
  input  logic        clk_lane,
  input  logic        clk_decode,
  input  logic        rst_n,
  input  logic        test_mode,

  // set in force
  input  logic [7:0]  uap,
  input  logic [6:0]  whiten_init,
  input  logic        id_mode,
  input  logic        edr,
  input  logic [31:0] sample_count,

  // lane front
  input  logic        hist_valid,
  input  logic [7:0]  hist_i,
  input  logic [7:0]  hist_q,
  input  logic [8:0]  hist_index,
  input  logic [7:0]  gain_code,
  input  logic        sync_found,
  input  logic [8:0]  sync_index,
  input  logic [6:0]  corr_peak,
  input  logic [11:0] freq_offset,
  input  logic        gfsk_bit_valid,
  input  logic        gfsk_bit,
  output logic        rx_active,
  output logic        hold_gain,

  // lane configuration
  input  logic        abort,

  // payload buffer
  output logic        dec_start,
  output logic        dec_word_valid,
  output logic [31:0] dec_word,
  output logic        dec_done,
  output logic [31:0] dec_header,
  output logic [31:0] dec_timestamp,
  output logic [31:0] dec_status,

  // early record
  output logic        early_valid,
  output logic [31:0] early_header,
  output logic [31:0] early_timestamp,
  output logic [31:0] early_status
);

  // =========================================================================
  // Sample history on the free-running clock
  // =========================================================================
  logic       read_request;
  logic [8:0] read_index;
  logic       read_grant;
  logic       read_valid;
  logic [7:0] read_i;
  logic [7:0] read_q;

  bbrx_sample_history u_history (
    .clk          (clk_lane),
    .rst_n        (rst_n),
    .write_valid  (hist_valid),
    .write_index  (hist_index),
    .write_i      (hist_i),
    .write_q      (hist_q),
    .read_request (read_request),
    .read_index   (read_index),
    .read_grant   (read_grant),
    .read_valid   (read_valid),
    .read_i       (read_i),
    .read_q       (read_q)
  );

  // =========================================================================
  // Demodulator and decoder on the gated clock
  // =========================================================================
  logic       demod_start;
  logic       demod_enable;
  logic       demod_three_bits;
  logic       demod_sync_done;
  logic       demod_sync_error;
  logic       demod_symbol_valid;
  logic [2:0] demod_symbol_bits;

  bbrx_dpsk_demod u_demod (
    .clk          (clk_decode),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .sync_found   (sync_found),
    .sync_index   (sync_index),
    .start        (demod_start),
    .enable       (demod_enable),
    .three_bits   (demod_three_bits),
    .freq_offset  (freq_offset),
    .hist_valid   (hist_valid),
    .hist_index   (hist_index),
    .read_request (read_request),
    .read_index   (read_index),
    .read_grant   (read_grant),
    .read_valid   (read_valid),
    .read_i       (read_i),
    .read_q       (read_q),
    .sync_done    (demod_sync_done),
    .sync_error   (demod_sync_error),
    .symbol_valid (demod_symbol_valid),
    .symbol_bits  (demod_symbol_bits)
  );

  bbrx_packet_decoder u_decoder (
    .clk                (clk_decode),
    .rst_n              (rst_n),
    .uap                (uap),
    .whiten_init        (whiten_init),
    .id_mode            (id_mode),
    .edr                (edr),
    .sample_count       (sample_count),
    .sync_found         (sync_found),
    .corr_peak          (corr_peak),
    .gain_code          (gain_code),
    .gfsk_bit_valid     (gfsk_bit_valid),
    .gfsk_bit           (gfsk_bit),
    .rx_active          (rx_active),
    .abort              (abort),
    .demod_start        (demod_start),
    .demod_enable       (demod_enable),
    .demod_three_bits   (demod_three_bits),
    .demod_sync_done    (demod_sync_done),
    .demod_sync_error   (demod_sync_error),
    .demod_symbol_valid (demod_symbol_valid),
    .demod_symbol_bits  (demod_symbol_bits),
    .dec_start          (dec_start),
    .dec_word_valid     (dec_word_valid),
    .dec_word           (dec_word),
    .dec_done           (dec_done),
    .dec_header         (dec_header),
    .dec_timestamp      (dec_timestamp),
    .dec_status         (dec_status),
    .early_valid        (early_valid),
    .early_header       (early_header),
    .early_timestamp    (early_timestamp),
    .early_status       (early_status)
  );

  assign hold_gain = rx_active;

endmodule
