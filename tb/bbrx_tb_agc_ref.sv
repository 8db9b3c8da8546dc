// ---------------------------------------------------------------------------
// bbrx_tb_agc_ref.sv : DC removal and AGC reference for rf_gain
// ---------------------------------------------------------------------------

// One timing candidate of the reference. The specification fixes the
// arithmetic but not the exact sample at which the DC estimate and the first
// window start after a family reset, nor the cycle at which a front-end set
// takes effect, so the reference follows every candidate and drops those
// that rf_gain contradicts.
class bbrx_agc_track;

  // Settings in force
  int          dc_shift;
  int          target;
  int          window;
  bit          enable;
  int          manual;

  // Start after the family reset
  longint      dc_first;
  longint      window_first;
  bit          zero_first;

  // Estimator and window
  longint      estimate_i;
  longint      estimate_q;
  longint      sum;
  int          count;
  int          gain;
  int          shown [8];
  bit [3:0]    latencies;

  // A front-end set on its way
  bit          pending;
  bit          cancelled;
  longint      deadline;
  logic [31:0] next_set;

  function new();
    estimate_i = 0;
    estimate_q = 0;
    sum        = 0;
    count      = 0;
    gain       = 32;
    pending    = 1'b0;
    cancelled  = 1'b0;
    foreach (shown[index])
      shown[index] = 32;
  endfunction

  function void apply(input logic [31:0] set);
    dc_shift    = int'(set[3:0]);
    target      = int'(set[15:8]);
    window      = int'(set[19:16]);
    enable      = set[20];
    manual      = int'(set[29:24]);
    if (!enable)
      gain = manual;
  endfunction

  function bbrx_agc_track copy();
    bbrx_agc_track other;
    other = new();
    other.dc_shift     = dc_shift;
    other.target       = target;
    other.window       = window;
    other.enable       = enable;
    other.manual       = manual;
    other.dc_first     = dc_first;
    other.window_first = window_first;
    other.zero_first   = zero_first;
    other.estimate_i   = estimate_i;
    other.estimate_q   = estimate_q;
    other.sum          = sum;
    other.count        = count;
    other.gain         = gain;
    other.shown        = shown;
    other.latencies    = latencies;
    other.pending      = pending;
    other.cancelled    = cancelled;
    other.deadline     = deadline;
    other.next_set     = next_set;
    return other;
  endfunction

  function bit same(input bbrx_agc_track other);
    return dc_shift == other.dc_shift && target == other.target && window == other.window
        && enable == other.enable && manual == other.manual
        && estimate_i == other.estimate_i && estimate_q == other.estimate_q
        && sum == other.sum && count == other.count && gain == other.gain
        && shown == other.shown && latencies == other.latencies
        && pending == other.pending && next_set == other.next_set && deadline == other.deadline
        && dc_first == other.dc_first && window_first == other.window_first
        && zero_first == other.zero_first;
  endfunction

  // =========================================================================
  // Arithmetic of the specification
  // =========================================================================
  static function int saturate(input longint value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return int'(value);
  endfunction

  // The estimate counts in 2^-16 LSB, and the output in quarter LSBs is
  // floor(4 e + 1/2), which is (E + 2^13) >> 14 for E = 2^16 e.
  static function int remove(ref longint estimate, input int sample, input int shift);
    longint error;
    error    = (longint'(sample) <<< 16) - estimate;
    estimate = estimate + (error >>> shift);
    return saturate((error + 8192) >>> 14);
  endfunction

  function void step(input longint index, input int sample_i, input int sample_q, input int high, input int low);
    int     out_i;
    int     out_q;
    longint scale;

    if (index < dc_first && index < window_first) begin
      shown[index & 7] = gain;
      return;
    end
    if (index >= dc_first) begin
      out_i = remove(estimate_i, sample_i, dc_shift);
      out_q = remove(estimate_q, sample_q, dc_shift);
    end else if (zero_first) begin
      out_i = 0;
      out_q = 0;
    end else begin
      out_i = saturate(longint'(sample_i) * 4);
      out_q = saturate(longint'(sample_q) * 4);
    end

    if (index >= window_first) begin
      sum   += longint'(out_i < 0 ? -out_i : out_i) + longint'(out_q < 0 ? -out_q : out_q);
      count += 1;
      if (count >= (1 << window)) begin
        scale = longint'(target) <<< window;
        if (32 * sum > longint'(high) * scale) begin
          if (gain > 0)
            gain -= 1;
        end else if (32 * sum < longint'(low) * scale) begin
          if (gain < 63)
            gain += 1;
        end
        sum   = 0;
        count = 0;
      end
    end
    if (!enable)
      gain = manual;
    shown[index & 7] = gain;
  endfunction

endclass

module bbrx_tb_agc_ref (
  input  logic        clk_rf,
  input  logic        clk_lc,
  input  logic        rst_rf_n,
  input  logic        rst_lc_n,
  input  logic [9:0]  adc_i,
  input  logic [9:0]  adc_q,
  input  logic        adc_strobe,
  input  logic [5:0]  rf_gain,
  input  logic [31:0] lc_in_data,
  input  logic        lc_in_valid,
  input  logic        lc_in_ready
);

  localparam logic [31:0] RESET_SET   = 32'h201a_4008;
  localparam int          RESET_GAIN  = 32;
  localparam int          HIGH_RATIO  = 181;
  localparam int          LOW_RATIO   = 91;

  // Bounds that the specification leaves open, in clk_adc cycles: the
  // first sample of the DC estimate after the release of rst_rf_n, the
  // delay from an ADC capture to rf_gain, and the time for a front-end set
  // to arrive after the last word of its packet.
  localparam int          START_EARLY = 1;
  localparam int          START_LATE  = 4;
  localparam int          LATENCY_MIN = 1;
  localparam int          LATENCY_MAX = 3;
  localparam int          SET_ARRIVAL = 32;
  localparam int          RESET_EDGES = 2;
  localparam int          TRACK_LIMIT = 4096;

  int  errors = 0;
  int  high_ratio = HIGH_RATIO;
  bit  verbose = 1'b0;

  initial begin
    void'($value$plusargs("agc_high_ratio=%d", high_ratio));
    verbose = $test$plusargs("verbose");
  end

  // =========================================================================
  // Front-end writes on lc_in
  // =========================================================================
  logic [31:0] shadow_set = RESET_SET;
  logic [31:0] header = '0;
  int          words_left = 0;
  int          address = 0;
  bit          set_sent = 1'b0;
  logic [31:0] sent_set;

  always @(posedge clk_lc) begin
    if (rst_lc_n !== 1'b1) begin
      shadow_set = RESET_SET;
      words_left = 0;
    end else if (lc_in_valid === 1'b1 && lc_in_ready === 1'b1) begin
      if (words_left == 0) begin
        header     = lc_in_data;
        words_left = int'(lc_in_data[7:0]);
        address    = int'(lc_in_data[15:8]);
        if (words_left == 0 && header[31:28] == 4'd4 && header[27:24] == 4'd1) begin
          set_sent = 1'b1;
          sent_set = shadow_set;
        end
      end else begin
        if (header[31:28] == 4'd4 && header[27:24] == 4'd1 && address == 1)
          shadow_set = lc_in_data;
        address++;
        words_left--;
        if (words_left == 0 && header[31:28] == 4'd4 && header[27:24] == 4'd1) begin
          set_sent = 1'b1;
          sent_set = shadow_set;
        end
      end
    end
  end

  // =========================================================================
  // Candidates
  // =========================================================================
  bbrx_agc_track tracks [$];

  longint sample_index = 0;
  int     recent_i [4];
  int     recent_q [4];
  bit     running = 1'b0;
  bit     started = 1'b0;
  bit     failed = 1'b0;
  bit     sets_waiting = 1'b0;
  int     last_gain = RESET_GAIN;
  longint release_sample = 0;

  task automatic report(input string message);
    errors++;
    $error("BENCH FAIL: %s (%0t)", message, $realtime);
  endtask

  always @(negedge rst_rf_n) begin
    running  = 1'b0;
    set_sent = 1'b0;
    tracks.delete();
  end

  // Every candidate starts from the reset state with the reset set in
  // force. Its first window opens one sample before the DC estimate, with
  // it or one sample after it, and a window that opens early may see a
  // cleared DC output first. Samples captured before the release are taken
  // from the recent ones.
  always @(posedge rst_rf_n) begin
    longint release_index;
    release_index  = sample_index + 1;
    release_sample = sample_index;
    tracks.delete();
    for (int start = -START_EARLY; start <= START_LATE; start++)
      for (int lead = -1; lead <= 1; lead++)
        for (int cleared = 0; cleared <= ((lead < 0) ? 1 : 0); cleared++) begin
          bbrx_agc_track track;
          track = new();
          track.apply(RESET_SET);
          track.dc_first     = release_index + start;
          track.window_first = track.dc_first + lead;
          track.zero_first   = cleared != 0;
          track.latencies    = '0;
          for (int latency = LATENCY_MIN; latency <= LATENCY_MAX; latency++)
            track.latencies[latency] = 1'b1;
          for (longint index = release_index - 3; index < release_index; index++)
            track.step(index, recent_i[index & 3], recent_q[index & 3], high_ratio, LOW_RATIO);
          tracks.push_back(track);
        end
    started   = 1'b1;
    running   = 1'b1;
    failed    = 1'b0;
    last_gain = RESET_GAIN;
  end

  // A front-end set may arrive at any capture within its window, so each
  // waiting candidate forks into one that has taken it now. Forks that
  // end in the same state are merged.
  task automatic offer_set(input longint index);
    bbrx_agc_track kept [$];
    foreach (tracks[position]) begin
      bbrx_agc_track track;
      track = tracks[position];
      if (track.pending && !track.cancelled) begin
        bbrx_agc_track taken;
        taken = track.copy();
        taken.pending = 1'b0;
        taken.apply(track.next_set);
        merge(kept, taken);
        if (taken.enable && !track.enable) begin
          bbrx_agc_track restarted;
          restarted = taken.copy();
          restarted.sum   = 0;
          restarted.count = 0;
          merge(kept, restarted);
        end
        if (index < track.deadline)
          merge(kept, track);
      end else begin
        if (track.pending && index >= track.deadline)
          track.pending = 1'b0;
        merge(kept, track);
      end
    end
    tracks = kept;
    sets_waiting = 1'b0;
    foreach (tracks[position])
      if (tracks[position].pending)
        sets_waiting = 1'b1;
  endtask

  function automatic void merge(ref bbrx_agc_track kept [$], input bbrx_agc_track track);
    foreach (kept[position])
      if (kept[position].same(track))
        return;
    if (kept.size() < TRACK_LIMIT)
      kept.push_back(track);
  endfunction

  // A controller reset cancels a set still on its way, so the candidates
  // that have not taken it keep the old one.
  always @(negedge rst_lc_n)
    foreach (tracks[position])
      tracks[position].cancelled = 1'b1;

  // =========================================================================
  // ADC capture and prediction
  // =========================================================================
  // clk_adc rises three clk_rf edges after the edge that samples the strobe,
  // which is the radio's next launching edge.
  logic [3:0] strobe_seen = '0;
  bit         captured = 1'b0;

  always @(posedge clk_rf) begin
    strobe_seen = {strobe_seen[2:0], adc_strobe === 1'b1};
    captured    = strobe_seen[3];
    if (captured) begin
      sample_index++;
      recent_i[sample_index & 3] = int'($signed(adc_i));
      recent_q[sample_index & 3] = int'($signed(adc_q));
      if (running) begin
        if (set_sent) begin
          foreach (tracks[position]) begin
            if (tracks[position].pending)
              continue;
            tracks[position].pending   = 1'b1;
            tracks[position].cancelled = 1'b0;
            tracks[position].deadline  = sample_index + SET_ARRIVAL;
            tracks[position].next_set  = sent_set;
          end
          if (verbose)
            $display("agc reference: front-end set %h sent at ADC sample %0d after the family reset (%0t)",
                     sent_set, sample_index - release_sample, $realtime);
          set_sent     = 1'b0;
          sets_waiting = 1'b1;
        end
        if (sets_waiting)
          offer_set(sample_index);
        foreach (tracks[position])
          tracks[position].step(sample_index, recent_i[sample_index & 3], recent_q[sample_index & 3],
                                high_ratio, LOW_RATIO);
      end
    end
  end

  // rf_gain is read half a clk_rf period after the capture edge, when the
  // clk_adc registers have settled.
  int reset_edges = 0;

  always @(negedge clk_rf) begin
    reset_edges = (rst_rf_n === 1'b1) ? 0 : reset_edges + 1;
    if (started && reset_edges > RESET_EDGES && rf_gain !== 6'(RESET_GAIN) && !failed) begin
      failed = 1'b1;
      report($sformatf("rf_gain %0d in rst_rf_n, where the reset value is %0d", rf_gain, RESET_GAIN));
    end

    if (running && captured && !failed) begin
      int alive;
      int expected_values [$];
      expected_values.delete();
      alive = 0;
      foreach (tracks[position]) begin
        for (int latency = LATENCY_MIN; latency <= LATENCY_MAX; latency++)
          if (tracks[position].latencies[latency]) begin
            int expected;
            expected = tracks[position].shown[(sample_index - latency) & 7];
            if (rf_gain !== 6'(expected)) begin
              tracks[position].latencies[latency] = 1'b0;
              if (!(expected inside {expected_values}))
                expected_values.push_back(expected);
            end
          end
        if (tracks[position].latencies != '0)
          alive++;
      end
      if (alive == 0) begin
        string listed;
        listed = "";
        foreach (expected_values[position])
          listed = {listed, (position == 0) ? "" : " or ", $sformatf("%0d", expected_values[position])};
        failed = 1'b1;
        report($sformatf("rf_gain %0d at ADC sample %0d after the family reset, where the reference expects %s",
                         rf_gain, sample_index - release_sample, listed));
      end else if (alive < tracks.size()) begin
        for (int position = tracks.size() - 1; position >= 0; position--)
          if (tracks[position].latencies == '0)
            tracks.delete(position);
      end
      if (verbose && rf_gain !== 6'(last_gain))
        $display("agc reference: rf_gain %0d at ADC sample %0d after the family reset, %0d candidates (%0t)",
                 rf_gain, sample_index - release_sample, tracks.size(), $realtime);
      last_gain = int'(rf_gain);
    end
  end

endmodule
