// ---------------------------------------------------------------------------
// bbrx_lane_front.sv : lane receive front, filter to access-code detection
// ---------------------------------------------------------------------------
module bbrx_lane_front #(
  parameter int CHANNEL_TAPS = 36
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // samples from the crossbar, 16 MS/s
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic               sample_valid,
  input  logic [5:0]         sample_gain,

  // configuration and decoder control
  input  logic               lane_enable,
  input  logic [63:0]        sync_word,
  input  logic [6:0]         corr_threshold,
  input  logic               rx_active,
  input  logic               hold_gain,

  // sample history stream, 8 MS/s
  output logic               hist_valid,
  output logic signed [7:0]  hist_i,
  output logic signed [7:0]  hist_q,
  output logic [8:0]         hist_index,
  output logic [7:0]         gain_code,

  // detection and bits
  output logic               sync_found,
  output logic [8:0]         sync_index,
  output logic [6:0]         corr_peak,
  output logic signed [11:0] freq_offset,
  output logic               gfsk_bit_valid,
  output logic               gfsk_bit
);

  // -------------------------------------------------------------------------
  // Channel filter
  // -------------------------------------------------------------------------
  logic signed [15:0] filtered_i;
  logic signed [15:0] filtered_q;
  logic               filtered_valid;

  bbrx_channel_filter #(.CHANNEL_TAPS(CHANNEL_TAPS)) u_channel_filter (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_i      (sample_i),
    .in_q      (sample_q),
    .in_valid  (sample_valid),
    .out_i     (filtered_i),
    .out_q     (filtered_q),
    .out_valid (filtered_valid)
  );

  // -------------------------------------------------------------------------
  // Radio gain code at the filter centre
  // -------------------------------------------------------------------------
  // The code moves beside the filter's delay line, and each output takes the
  // code of the older of its two centre taps, so the compensation changes at
  // the first output centred on a sample with the new code.
  localparam int CENTRE_TAP = CHANNEL_TAPS / 2;

  logic [5:0] gain_line [CENTRE_TAP];
  logic [5:0] filtered_gain;
  logic       filter_phase;
  logic       clk_gain_line;

  // The gate is also open during reset, so that the line is set where a
  // simulation from a random start sees no reset edge.
  bbrx_clock_gate u_gain_line_gate (
    .clk         (clk),
    .enable      (sample_valid | ~rst_n),
    .test_enable (test_mode),
    .clk_gated   (clk_gain_line)
  );

  always_ff @(posedge clk_gain_line or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < CENTRE_TAP; tap++) begin
        gain_line[tap] <= 6'd32;
      end
    end else if (sample_valid) begin
      gain_line[0] <= sample_gain;
      for (int tap = 1; tap < CENTRE_TAP; tap++) begin
        gain_line[tap] <= gain_line[tap-1];
      end
    end
  end

  // The filter computes after every second input sample and holds its
  // output for eight cycles, so one register per output is enough.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_phase  <= 1'b0;
      filtered_gain <= 6'd32;
    end else begin
      if (sample_valid) begin
        filter_phase <= ~filter_phase;
      end
      if (sample_valid & filter_phase) begin
        filtered_gain <= gain_line[CENTRE_TAP-1];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Lane gain
  // -------------------------------------------------------------------------
  logic signed [11:0] gained_i;
  logic signed [11:0] gained_q;
  logic               gained_valid;
  logic               correlator_locked;

  // The gain also freezes from the correlator's own detection, so that no
  // level update falls between sync_found and hold_gain.
  bbrx_lane_gain u_lane_gain (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .in_i       (filtered_i),
    .in_q       (filtered_q),
    .in_valid   (filtered_valid),
    .in_gain    (filtered_gain),
    .hold       (hold_gain | correlator_locked),
    .out_i      (gained_i),
    .out_q      (gained_q),
    .out_valid  (gained_valid),
    .hist_valid (hist_valid),
    .hist_i     (hist_i),
    .hist_q     (hist_q),
    .hist_index (hist_index),
    .gain_code  (gain_code)
  );

  // -------------------------------------------------------------------------
  // Discriminator
  // -------------------------------------------------------------------------
  logic signed [11:0] frequency;
  logic [8:0]         frequency_index;
  logic               frequency_valid;

  bbrx_gfsk_discriminator u_discriminator (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_i      (gained_i),
    .in_q      (gained_q),
    .in_valid  (gained_valid),
    .frequency (frequency),
    .index     (frequency_index),
    .out_valid (frequency_valid)
  );

  // -------------------------------------------------------------------------
  // Access-code correlator behind its own clock gate
  // -------------------------------------------------------------------------
  logic clk_correlator;
  logic correlator_busy;

  bbrx_clock_gate u_correlator_gate (
    .clk         (clk),
    .enable      (lane_enable | correlator_busy),
    .test_enable (test_mode),
    .clk_gated   (clk_correlator)
  );

  bbrx_access_correlator u_access_correlator (
    .clk            (clk_correlator),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .in_frequency   (frequency),
    .in_index       (frequency_index),
    .in_valid       (frequency_valid),
    .lane_enable    (lane_enable),
    .rx_active      (rx_active),
    .sync_word      (sync_word),
    .corr_threshold (corr_threshold),
    .sync_found     (sync_found),
    .sync_index     (sync_index),
    .corr_peak      (corr_peak),
    .freq_offset    (freq_offset),
    .gfsk_bit_valid (gfsk_bit_valid),
    .gfsk_bit       (gfsk_bit),
    .locked         (correlator_locked),
    .busy           (correlator_busy)
  );

endmodule
