// ---------------------------------------------------------------------------
// bbrx_decode_gate_miter.sv : decoder clocked through its gate and free
// ---------------------------------------------------------------------------
// The demodulator and decoder are wired as in bbrx_lane_back, once behind
// the lane's decode gate and once on the free clock, as the gate with its
// enable stuck at 1 leaves them. The history's read side is free and shared,
// which covers every answer the history can give.
module bbrx_decode_gate_miter (
  input  logic        clk,
  input  logic        first,
  input  logic        rst_n,
  input  logic [7:0]  uap,
  input  logic [6:0]  whiten_init,
  input  logic        id_mode,
  input  logic        edr,
  input  logic [31:0] sample_count,
  input  logic        hist_valid,
  input  logic [8:0]  hist_index,
  input  logic [7:0]  gain_code,
  input  logic        sync_found,
  input  logic [8:0]  sync_index,
  input  logic [6:0]  corr_peak,
  input  logic [11:0] freq_offset,
  input  logic        gfsk_bit_valid,
  input  logic        gfsk_bit,
  input  logic        abort,
  input  logic        read_grant,
  input  logic        read_valid,
  input  logic [7:0]  read_i,
  input  logic [7:0]  read_q
);

  localparam int GATED = 0;
  localparam int OPEN  = 1;

  logic        clk_decode       [2];
  logic        rx_active        [2];
  logic        read_request     [2];
  logic [8:0]  read_index       [2];
  logic        demod_start      [2];
  logic        demod_enable     [2];
  logic        demod_three_bits [2];
  logic        demod_sync_done  [2];
  logic        demod_sync_error [2];
  logic        symbol_valid     [2];
  logic [2:0]  symbol_bits      [2];
  logic        dec_start        [2];
  logic        dec_word_valid   [2];
  logic [31:0] dec_word         [2];
  logic        dec_done         [2];
  logic [31:0] dec_header       [2];
  logic [31:0] dec_timestamp    [2];
  logic [31:0] dec_status       [2];
  logic        early_valid      [2];
  logic [31:0] early_header     [2];
  logic [31:0] early_timestamp  [2];
  logic [31:0] early_status     [2];

  // Clocks of the two copies
`ifdef BROKEN_ENABLE
  // Check of the check: a gate that misses the detection must fail
  logic decode_enable;
  assign decode_enable = rx_active[GATED] | ~rst_n;
`else
  logic decode_enable;
  assign decode_enable = rx_active[GATED] | sync_found | ~rst_n;
`endif

  bbrx_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (decode_enable),
    .test_enable (1'b0),
    .clk_gated   (clk_decode[GATED])
  );

  assign clk_decode[OPEN] = clk;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy

    bbrx_dpsk_demod u_demod (
      .clk          (clk_decode[copy]),
      .rst_n        (rst_n),
      .test_mode    (1'b0),
      .sync_found   (sync_found),
      .sync_index   (sync_index),
      .start        (demod_start[copy]),
      .enable       (demod_enable[copy]),
      .three_bits   (demod_three_bits[copy]),
      .freq_offset  (freq_offset),
      .hist_valid   (hist_valid),
      .hist_index   (hist_index),
      .read_request (read_request[copy]),
      .read_index   (read_index[copy]),
      .read_grant   (read_grant),
      .read_valid   (read_valid),
      .read_i       (read_i),
      .read_q       (read_q),
      .sync_done    (demod_sync_done[copy]),
      .sync_error   (demod_sync_error[copy]),
      .symbol_valid (symbol_valid[copy]),
      .symbol_bits  (symbol_bits[copy])
    );

    bbrx_packet_decoder u_decoder (
      .clk                (clk_decode[copy]),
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
      .rx_active          (rx_active[copy]),
      .abort              (abort),
      .demod_start        (demod_start[copy]),
      .demod_enable       (demod_enable[copy]),
      .demod_three_bits   (demod_three_bits[copy]),
      .demod_sync_done    (demod_sync_done[copy]),
      .demod_sync_error   (demod_sync_error[copy]),
      .demod_symbol_valid (symbol_valid[copy]),
      .demod_symbol_bits  (symbol_bits[copy]),
      .dec_start          (dec_start[copy]),
      .dec_word_valid     (dec_word_valid[copy]),
      .dec_word           (dec_word[copy]),
      .dec_done           (dec_done[copy]),
      .dec_header         (dec_header[copy]),
      .dec_timestamp      (dec_timestamp[copy]),
      .dec_status         (dec_status[copy]),
      .early_valid        (early_valid[copy]),
      .early_header       (early_header[copy]),
      .early_timestamp    (early_timestamp[copy]),
      .early_status       (early_status[copy])
    );

  end

  // Reset first
  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // Outputs of the lane back end
  always_comb begin
    assert (rx_active[GATED] == rx_active[OPEN]);
    assert (read_request[GATED] == read_request[OPEN]);
    assert (read_index[GATED] == read_index[OPEN]);
    assert (dec_start[GATED] == dec_start[OPEN]);
    assert (dec_word_valid[GATED] == dec_word_valid[OPEN]);
    assert (dec_word[GATED] == dec_word[OPEN]);
    assert (dec_done[GATED] == dec_done[OPEN]);
    assert (dec_header[GATED] == dec_header[OPEN]);
    assert (dec_timestamp[GATED] == dec_timestamp[OPEN]);
    assert (dec_status[GATED] == dec_status[OPEN]);
    assert (early_valid[GATED] == early_valid[OPEN]);
    assert (early_header[GATED] == early_header[OPEN]);
    assert (early_timestamp[GATED] == early_timestamp[OPEN]);
    assert (early_status[GATED] == early_status[OPEN]);
  end

endmodule
