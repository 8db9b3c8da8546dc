// ---------------------------------------------------------------------------
// bbrx_access_correlator.sv : sync word search, timing and offset tracking
// ---------------------------------------------------------------------------
module bbrx_access_correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic signed [11:0] in_frequency,
  input  logic [8:0]         in_index,
  input  logic               in_valid,
  input  logic               lane_enable,
  input  logic               rx_active,
  input  logic [63:0]        sync_word,
  input  logic [6:0]         corr_threshold,
  output logic               sync_found,
  output logic [8:0]         sync_index,
  output logic [6:0]         corr_peak,
  output logic signed [11:0] freq_offset,
  output logic               gfsk_bit_valid,
  output logic               gfsk_bit,
  output logic               locked,
  output logic               busy
);

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------
  // Phase change of one symbol at the nominal 160 kHz deviation, in units of
  // 4096 per turn (0.32 * 2048)
  localparam logic signed [17:0] DEVIATION    = 18'sd656;
  // Each search decision is taken against a threshold of 128 units per
  // symbol (31.25 kHz) on the side of the previous decision of its phase.
  localparam logic signed [15:0] FEEDBACK_STEP = 16'sd128;
  // Search needs 66 symbols of fresh decisions, so that every sync register
  // and the oldest phase snapshot were written after the search started.
  localparam logic [9:0]         FILL_SAMPLES = 10'd528;
  // Cycles that rx_active may take to rise after sync_found
  localparam logic [6:0]         LOCK_TIMEOUT = 7'd127;

  // -------------------------------------------------------------------------
  // Search state
  // -------------------------------------------------------------------------
  logic       enabled;
  logic       searching;
  logic [9:0] fill;
  logic       filled;
  logic       window_open;
  logic       finalize;
  logic       seen_active;
  logic [6:0] lock_timer;
  logic [2:0] chosen_phase;

  assign searching = enabled & ~locked & ~rx_active;
  assign filled    = (fill == FILL_SAMPLES);

  // -------------------------------------------------------------------------
  // Unwrapped phase and symbol integral
  // -------------------------------------------------------------------------
  logic        [15:0] phase_sum;
  logic        [15:0] phase_line [8];
  logic signed [15:0] symbol_sum;
  logic        [15:0] next_phase_sum;
  logic        [8:0]  sample_index;
  logic               symbol_valid;

  assign next_phase_sum = phase_sum + 16'(in_frequency);

  // The gate is also open during reset, so that the phase registers are
  // cleared where a simulation from a random start sees no reset edge.
  logic clk_sample;

  bbrx_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (test_mode),
    .clk_gated   (clk_sample)
  );

  // The accumulated phase is reset, because one unknown sample would stay
  // in it for good in four-state simulation.
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      phase_sum  <= '0;
      phase_line <= '{default: '0};
    end else if (in_valid) begin
      phase_sum     <= next_phase_sum;
      phase_line[0] <= next_phase_sum;
      for (int depth = 1; depth < 8; depth++) begin
        phase_line[depth] <= phase_line[depth-1];
      end
    end
  end

  always_ff @(posedge clk_sample) begin
    if (in_valid) begin
      symbol_sum   <= next_phase_sum - phase_line[7];
      sample_index <= in_index;
    end
  end

  // -------------------------------------------------------------------------
  // Hard decisions
  // -------------------------------------------------------------------------
  // One shift register holds the last 505 decisions, newest in bit 0. The
  // decisions of the current sample phase sit at every eighth bit, so the
  // eight per-phase sync registers need no read multiplexer. Bit 7 holds the
  // previous decision of the current phase, one symbol back. Every phase
  // decides against a threshold moved towards that decision, which takes
  // off the previous bit's share of the symbol sum. The first eight samples
  // of a search decide against 0, so that no decision from before it is fed
  // back.
  logic [504:0] decisions;
  logic         decision;
  logic [2:0]   sample_phase;
  logic signed [15:0] plane;

  logic clk_decisions;

  assign sample_phase = sample_index[2:0];
  assign plane        = (fill[9:3] == '0) ? 16'sd0 : decisions[7] ? FEEDBACK_STEP : -FEEDBACK_STEP;
  assign decision     = symbol_sum > plane;

  bbrx_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (symbol_valid & searching),
    .test_enable (test_mode),
    .clk_gated   (clk_decisions)
  );

  always_ff @(posedge clk_decisions) begin
    if (symbol_valid & searching) begin
      decisions <= {decisions[503:0], decision};
    end
  end

  // -------------------------------------------------------------------------
  // Phase snapshots, one per symbol
  // -------------------------------------------------------------------------
  // Bits 15:8 of the unwrapped phase at every sample of phase 0. The entry
  // 64 symbols back marks the start of the sync word.
  logic [7:0]  snapshot [65];
  logic [15:0] rounded_phase;
  logic        clk_snapshot;

  assign rounded_phase = phase_sum + 16'd128;

  bbrx_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (symbol_valid && sample_phase == 3'd0),
    .test_enable (test_mode),
    .clk_gated   (clk_snapshot)
  );

  always_ff @(posedge clk_snapshot) begin
    if (symbol_valid && sample_phase == 3'd0) begin
      snapshot[0] <= rounded_phase[15:8];
      for (int depth = 1; depth < 65; depth++) begin
        snapshot[depth] <= snapshot[depth-1];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Correlation count
  // -------------------------------------------------------------------------
  logic [3:0]  partial_count [8];
  logic [6:0]  match_count;
  logic [8:0]  count_index;
  logic [8:0]  peak_index;
  logic        partial_valid;
  logic        count_valid;
  logic [63:0] agreement;
  logic        clk_count;

  function automatic logic [3:0] ones8(input logic [7:0] value);
    logic [3:0] total;
    total = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      total = total + 4'(value[bit_index]);
    end
    return total;
  endfunction

  // the oldest decision, 63 symbols back, meets sync bit 0
  for (genvar position = 0; position < 64; position++) begin : g_agreement
    assign agreement[position] = ~(decisions[8*(63-position)] ^ sync_word[position]);
  end

  // One gate serves the registers that load on a symbol, a partial count
  // or a full count. Each keeps its own load condition.
  bbrx_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (symbol_valid | partial_valid | count_valid),
    .test_enable (test_mode),
    .clk_gated   (clk_count)
  );

  always_ff @(posedge clk_count) begin
    if (partial_valid) begin
      for (int group = 0; group < 8; group++) begin
        partial_count[group] <= ones8(agreement[8*group +: 8]);
      end
      peak_index <= count_index;
    end
    if (symbol_valid) begin
      count_index <= sample_index;
    end
  end

  always_comb begin
    match_count = '0;
    for (int group = 0; group < 8; group++) begin
      match_count = match_count + 7'(partial_count[group]);
    end
  end

  // -------------------------------------------------------------------------
  // Offset window: phase advance over the last 64 symbols
  // -------------------------------------------------------------------------
  // The snapshot nearest to 512 samples back is used, so the window is up to
  // four samples longer or three shorter than the sync word.
  // The advance of the sync word's excess of ones is taken off inside the
  // 16-bit window, which then holds the offset alone and cannot wrap below
  // about 125 kHz.
  logic [7:0]         window_snapshot;
  logic signed [15:0] window_phase;
  logic        [15:0] imbalance_phase;

  assign window_snapshot = (peak_index[2:0] <= 3'd4) ? snapshot[64] : snapshot[63];
  assign window_phase    = phase_sum - {window_snapshot, 8'b00000000} - imbalance_phase;

  // -------------------------------------------------------------------------
  // Peak over up to eight neighbouring phases
  // -------------------------------------------------------------------------
  // Clean signals reach the top count at several neighbouring phases. The
  // first and the last phase at the top count within the first eight counts
  // of the window are kept, and the offset window is taken midway between
  // them. The feedback of the previous decision moves the run about one
  // sample before the symbol centre, so the timing is the sample after the
  // middle. The ninth count only lets that sample be counted before the
  // detection.
  logic [6:0]         best_count;
  logic [8:0]         first_index;
  logic [8:0]         last_index;
  logic signed [15:0] first_window;
  logic signed [15:0] last_window;
  logic [2:0]         window_count;
  logic               window_last;
  logic               above;
  logic               better;
  logic               equal;

  assign window_last = (window_count == 3'd7);
  assign above  = filled & (match_count >= corr_threshold);
  assign better = above & (match_count > best_count);
  assign equal  = above & (match_count == best_count);

  always_ff @(posedge clk_count) begin
    if (count_valid) begin
      if (window_open ? (better & ~window_last) : above) begin
        best_count   <= match_count;
        first_index  <= peak_index;
        last_index   <= peak_index;
        first_window <= window_phase;
        last_window  <= window_phase;
      end else if (window_open && equal && !window_last) begin
        last_index  <= peak_index;
        last_window <= window_phase;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Offset estimate from the phase advance over the sync word
  // -------------------------------------------------------------------------
  // The sync word's excess of ones over zeros advances the phase by that
  // many symbols of nominal deviation.
  logic [6:0]         sync_ones;
  logic signed [17:0] middle_window;
  logic signed [17:0] offset_phase;
  logic [8:0]         middle_index;
  logic [8:0]         chosen_index;
  logic [8:0]         index_span;

  always_comb begin
    sync_ones = '0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      sync_ones = sync_ones + 7'(sync_word[bit_index]);
    end
  end

  always_ff @(posedge clk) begin
    imbalance_phase <= 16'((18'(sync_ones) * 18'sd2 - 18'sd64) * DEVIATION);
  end

  assign middle_window = (18'(first_window) + 18'(last_window)) >>> 1;
  assign offset_phase  = middle_window;
  assign index_span    = last_index - first_index;
  assign middle_index  = first_index + {1'b0, index_span[8:1]};
  assign chosen_index  = middle_index + 9'd1;

  // -------------------------------------------------------------------------
  // Bit decisions and tracking after detection
  // -------------------------------------------------------------------------
  // The offset is kept in sixteenths of a unit per sample. Eight samples of
  // it are half its value in units per symbol.
  logic signed [13:0] offset_fine;
  logic signed [15:0] corrected_sum;
  logic signed [15:0] track_sum;
  logic               track_bit;
  logic               track_valid;
  logic signed [17:0] track_target;
  logic signed [17:0] track_step;

  assign corrected_sum = symbol_sum - 16'(offset_fine >>> 1);
  assign track_target  = (18'(track_sum) - (track_bit ? DEVIATION : -DEVIATION)) <<< 1;
  assign track_step    = (track_target - 18'(offset_fine) + 18'sd32) >>> 6;

  always_ff @(posedge clk_count) begin
    if (symbol_valid) begin
      track_sum <= symbol_sum;
      track_bit <= ~corrected_sum[15] & (corrected_sum != '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_fine    <= '0;
      freq_offset    <= '0;
      gfsk_bit_valid <= 1'b0;
      gfsk_bit       <= 1'b0;
      track_valid    <= 1'b0;
    end else begin
      gfsk_bit_valid <= 1'b0;
      track_valid    <= 1'b0;
      if (symbol_valid && locked && sample_phase == chosen_phase) begin
        gfsk_bit_valid <= 1'b1;
        gfsk_bit       <= ~corrected_sum[15] & (corrected_sum != '0);
        track_valid    <= 1'b1;
      end
      if (finalize) begin
        offset_fine <= 14'(offset_phase >>> 5);
        freq_offset <= 12'((offset_phase + 18'sd256) >>> 9);
      end else begin
        if (track_valid) begin
          offset_fine <= offset_fine + 14'(track_step);
        end
        freq_offset <= 12'((offset_fine + 14'sd8) >>> 4);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Control
  // -------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled       <= 1'b0;
      symbol_valid  <= 1'b0;
      partial_valid <= 1'b0;
      count_valid   <= 1'b0;
      fill          <= '0;
      window_open   <= 1'b0;
      window_count  <= '0;
      finalize      <= 1'b0;
      locked        <= 1'b0;
      seen_active   <= 1'b0;
      lock_timer    <= '0;
      chosen_phase  <= '0;
      sync_found    <= 1'b0;
      sync_index    <= '0;
      corr_peak     <= '0;
    end else begin
      enabled       <= lane_enable;
      symbol_valid  <= in_valid;
      partial_valid <= symbol_valid & searching;
      count_valid   <= partial_valid & searching;
      finalize      <= 1'b0;
      sync_found    <= 1'b0;

      // fresh decisions since the search started
      if (!searching) begin
        fill <= '0;
      end else if (symbol_valid && !filled) begin
        fill <= fill + 10'd1;
      end

      // candidate window
      if (!searching || finalize) begin
        window_open  <= 1'b0;
        window_count <= '0;
      end else if (count_valid) begin
        if (!window_open) begin
          window_open  <= above;
          window_count <= '0;
        end else begin
          window_count <= window_count + 3'd1;
          finalize     <= window_last;
        end
      end

      // detection
      if (finalize && searching) begin
        locked       <= 1'b1;
        seen_active  <= 1'b0;
        lock_timer   <= '0;
        chosen_phase <= chosen_index[2:0];
        sync_found   <= 1'b1;
        sync_index   <= chosen_index - 9'd4;
        corr_peak    <= best_count;
      end else if (locked) begin
        if (rx_active) begin
          seen_active <= 1'b1;
        end else if (lock_timer != LOCK_TIMEOUT) begin
          lock_timer <= lock_timer + 7'd1;
        end
        if (!enabled || (seen_active && !rx_active) || (!seen_active && lock_timer == LOCK_TIMEOUT)) begin
          locked <= 1'b0;
        end
      end
    end
  end

  // The clock gate may stop this block once everything above is idle.
  assign busy = enabled | locked | window_open | finalize | (fill != '0) |
                symbol_valid | partial_valid | count_valid | gfsk_bit_valid | track_valid | sync_found;

endmodule
