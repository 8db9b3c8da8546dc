// ---------------------------------------------------------------------------
// bbrx_tb_sample_ref.sv : bit-true reference of every lane input sample
// ---------------------------------------------------------------------------

// One candidate of the ADC path: DC removal and I/Q correction with the
// settings in force. The specification leaves open the sample at which the
// DC estimate starts after a family reset and the sample at which a
// front-end set takes effect, so the reference follows every candidate
// within those bounds and drops the ones that the lane samples contradict.
class bbrx_front_track;

  localparam int RING = 64;

  // Start after the family reset
  longint dc_first;
  bit     raw_first;

  // Settings in force and on their way
  int     dc_shift;
  int     gain_g;
  int     phase_p;
  bit     dc_pending;
  int     dc_next;
  bit     iq_pending;
  int     gain_next;
  int     phase_next;
  longint deadline;
  bit     cancelled;

  // Estimates and the last samples of each stage
  longint estimate_i;
  longint estimate_q;
  int     removed_i [RING];
  int     removed_q [RING];
  int     corrected_i [RING];
  int     corrected_q [RING];

  function new();
    dc_shift   = 8;
    gain_g     = 16'h4000;
    phase_p    = 0;
    dc_pending = 1'b0;
    iq_pending = 1'b0;
    cancelled  = 1'b0;
    estimate_i = 0;
    estimate_q = 0;
    foreach (removed_i[index]) begin
      removed_i[index]   = 0;
      removed_q[index]   = 0;
      corrected_i[index] = 0;
      corrected_q[index] = 0;
    end
  endfunction

  function bbrx_front_track copy();
    bbrx_front_track other;
    other = new();
    other.dc_first    = dc_first;
    other.raw_first   = raw_first;
    other.dc_shift    = dc_shift;
    other.gain_g      = gain_g;
    other.phase_p     = phase_p;
    other.dc_pending  = dc_pending;
    other.dc_next     = dc_next;
    other.iq_pending  = iq_pending;
    other.gain_next   = gain_next;
    other.phase_next  = phase_next;
    other.deadline    = deadline;
    other.cancelled   = cancelled;
    other.estimate_i  = estimate_i;
    other.estimate_q  = estimate_q;
    other.removed_i   = removed_i;
    other.removed_q   = removed_q;
    other.corrected_i = corrected_i;
    other.corrected_q = corrected_q;
    return other;
  endfunction

  // Tracks with the same state and the same recent samples have the same
  // future, so one of them is enough.
  function bit same(input bbrx_front_track other, input longint index);
    if (dc_shift != other.dc_shift || gain_g != other.gain_g || phase_p != other.phase_p
        || estimate_i != other.estimate_i || estimate_q != other.estimate_q
        || dc_pending != other.dc_pending || iq_pending != other.iq_pending
        || dc_first > index || other.dc_first > index)
      return 1'b0;
    for (longint past = index - 20; past <= index; past++) begin
      int slot;
      slot = int'(past & (RING - 1));
      if (corrected_i[slot] != other.corrected_i[slot] || corrected_q[slot] != other.corrected_q[slot]
          || removed_i[slot] != other.removed_i[slot] || removed_q[slot] != other.removed_q[slot])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function void take_dc();
    dc_shift   = dc_next;
    dc_pending = 1'b0;
  endfunction

  function void take_iq();
    gain_g     = gain_next;
    phase_p    = phase_next;
    iq_pending = 1'b0;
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

  // The estimate counts in 2^-16 LSB, and floor(4 e + 1/2) is
  // (E + 2^13) >> 14 for E = 2^16 e.
  static function int remove(ref longint estimate, input int sample, input int shift);
    longint error;
    error    = (longint'(sample) <<< 16) - estimate;
    estimate = estimate + (error >>> shift);
    return saturate((error + 8192) >>> 14);
  endfunction

  // Capture index: DC removal of this sample, and I/Q correction of the
  // one before, as the two registers stand one clk_adc stage apart.
  function void step(input longint index, input int sample_i, input int sample_q);
    int slot;
    int last;
    slot = int'(index & (RING - 1));
    last = int'((index - 1) & (RING - 1));

    corrected_i[last] = removed_i[last];
    corrected_q[last] = saturate((longint'(gain_g) * removed_q[last]
                                  + longint'(phase_p) * removed_i[last] + 8192) >>> 14);

    if (index >= dc_first) begin
      removed_i[slot] = remove(estimate_i, sample_i, dc_shift);
      removed_q[slot] = remove(estimate_q, sample_q, dc_shift);
    end else if (raw_first) begin
      removed_i[slot] = saturate(longint'(sample_i) * 4);
      removed_q[slot] = saturate(longint'(sample_q) * 4);
    end else begin
      removed_i[slot] = 0;
      removed_q[slot] = 0;
    end
  endfunction

endclass

// One candidate of a context_id's oscillator: the phase as segments of
// constant tuning word, each starting at an even sample. A new word may
// take effect at any pair within its window after the COMMIT.
class bbrx_phase_track;

  localparam int SEGMENTS = 4;
  localparam int QUEUE    = 4;
  localparam int SETTLED  = 40;

  longint start [SEGMENTS];
  int     origin [SEGMENTS];
  int     word [SEGMENTS];
  int     segments;

  int     next_word [QUEUE];
  longint next_deadline [QUEUE];
  int     waiting;
  bit     cancelled;

  function new();
    segments  = 1;
    start[0]  = -64'sd1 <<< 40;
    origin[0] = 0;
    word[0]   = 0;
    waiting   = 0;
    cancelled = 1'b0;
  endfunction

  function bbrx_phase_track copy();
    bbrx_phase_track other;
    other = new();
    other.start         = start;
    other.origin        = origin;
    other.word          = word;
    other.segments      = segments;
    other.next_word     = next_word;
    other.next_deadline = next_deadline;
    other.waiting       = waiting;
    other.cancelled     = cancelled;
    return other;
  endfunction

  // Once both changes lie behind every sample still to be checked, only
  // the word and the phase from then on count.
  function bit same(input bbrx_phase_track other, input longint index);
    if (waiting == 0 && other.waiting == 0 && start[segments - 1] < index - SETTLED
        && other.start[other.segments - 1] < index - SETTLED)
      return word[segments - 1] == other.word[other.segments - 1] && at(index) == other.at(index);
    if (segments != other.segments || waiting != other.waiting)
      return 1'b0;
    for (int index = 0; index < segments; index++)
      if (start[index] != other.start[index] || origin[index] != other.origin[index]
          || word[index] != other.word[index])
        return 1'b0;
    for (int index = 0; index < waiting; index++)
      if (next_word[index] != other.next_word[index])
        return 1'b0;
    return 1'b1;
  endfunction

  // 24-bit phase of ADC sample m
  function int at(input longint sample);
    for (int index = segments - 1; index >= 0; index--)
      if (sample >= start[index] || index == 0)
        return int'((longint'(origin[index]) + longint'(word[index]) * (sample - start[index])) & 24'hff_ffff);
    return 0;
  endfunction

  function void queue_word(input int value, input longint deadline);
    int last;
    last = (waiting > 0) ? next_word[waiting - 1] : word[segments - 1];
    if (value == last || waiting == QUEUE)
      return;
    next_word[waiting]     = value;
    next_deadline[waiting] = deadline;
    waiting++;
  endfunction

  // The first waiting word takes effect from the pair whose even sample is
  // given, with the phase continuous there.
  function void take(input longint sample);
    if (segments == SEGMENTS) begin
      for (int index = 1; index < SEGMENTS; index++) begin
        start[index - 1]  = start[index];
        origin[index - 1] = origin[index];
        word[index - 1]   = word[index];
      end
      segments--;
    end
    origin[segments] = at(sample);
    start[segments]  = sample;
    word[segments]   = next_word[0];
    segments++;
    for (int index = 1; index < waiting; index++) begin
      next_word[index - 1]     = next_word[index];
      next_deadline[index - 1] = next_deadline[index];
    end
    waiting--;
  endfunction

endclass

module bbrx_tb_sample_ref (
  input  logic             clk_rf,
  input  logic             clk_lc,
  input  logic             rst_rf_n,
  input  logic             rst_lc_n,
  input  logic [9:0]       adc_i,
  input  logic [9:0]       adc_q,
  input  logic             adc_strobe,
  input  logic [5:0]       rf_gain,
  input  logic [31:0]      lc_in_data,
  input  logic             lc_in_valid,
  input  logic             lc_in_ready,
  input  logic [3:0]       lane_clock,
  input  logic [3:0][11:0] lane_i,
  input  logic [3:0][11:0] lane_q,
  input  logic [3:0]       lane_valid,
  input  logic [3:0][5:0]  lane_gain
);

  localparam int LANES        = 4;
  localparam int RING         = 64;
  localparam int GAIN_DELAY   = 8;
  localparam int RESET_GAIN   = 32;

  // clk_rf edges from the capture of a filter's centre sample to the lane
  // input register of context_id c: two clk_adc stages, 33 + 2c cycles through
  // the channelizer and three through the crossbar.
  localparam int LANE_LATENCY = 8 + 33 + 3;

  // Bounds that the specification leaves open, in ADC samples: the first
  // sample of the DC estimate after the release of rst_rf_n, the arrival
  // of a front-end set after the last word of its packet, and the pair at
  // which a committed tuning word or crossbar entry takes effect.
  localparam int START_EARLY  = 1;
  localparam int START_LATE   = 4;
  localparam int SET_ARRIVAL  = 32;
  localparam int COMMIT_EARLY = 4;
  localparam int COMMIT_LATE  = 64;
  localparam int FIRST_VALID  = 320;
  localparam int TRACK_LIMIT  = 1024;

  localparam logic [31:0] RESET_IQ_CORR = 32'h0000_4000;
  localparam logic [31:0] RESET_DC_AGC  = 32'h201a_4008;

  // Half-band taps over 1024, from the newest odd sample
  int halfband [11] = '{7, 0, -53, 0, 302, 512, 302, 0, -53, 0, 7};
  int sine [4096];

  int  errors = 0;
  int  error_limit = 1;
  int  compared = 0;
  bit  verbose = 1'b0;

  // A wrong coefficient in the reference, to see the check fail
  initial begin
    int perturb;
    void'($value$plusargs("sample_ref_errors=%d", error_limit));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("sample_ref_perturb=%d", perturb)) begin
      halfband[4] += perturb;
      halfband[6] += perturb;
      $display("sample reference: half-band taps 4 and 6 changed by %0d", perturb);
    end
    for (int phase = 0; phase < 4096; phase++) begin
      real value;
      value = 2047.0 * $sin(2.0 * 3.14159265358979323846 * (real'(phase) + 0.5) / 4096.0);
      sine[phase] = (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
    end
  end

  task automatic report(input string message);
    errors++;
    if (errors < error_limit)
      $display("BENCH FAIL: %s (%0t)", message, $realtime);
    else if (errors == error_limit)
      $error("BENCH FAIL: %s (%0t)", message, $realtime);
  endtask

  // =========================================================================
  // Configuration taken on lc_in
  // =========================================================================
  logic [31:0] front_shadow [2] = '{RESET_IQ_CORR, RESET_DC_AGC};
  logic [25:0] tune_shadow [LANES];
  logic [31:0] header = '0;
  int          words_left = 0;
  int          address = 0;
  bit          set_sent = 1'b0;
  logic [31:0] sent_set [2];
  bit [LANES-1:0] commit_sent = '0;
  logic [25:0] commit_tune [LANES];

  function automatic void reset_shadow();
    front_shadow = '{RESET_IQ_CORR, RESET_DC_AGC};
    for (int lane = 0; lane < LANES; lane++)
      tune_shadow[lane] = {2'(lane), 24'd0};
  endfunction

  initial reset_shadow();

  always @(posedge clk_lc) begin
    if (rst_lc_n !== 1'b1) begin
      reset_shadow();
      words_left = 0;
    end else if (lc_in_valid === 1'b1 && lc_in_ready === 1'b1) begin
      if (words_left == 0) begin
        header     = lc_in_data;
        words_left = int'(lc_in_data[7:0]);
        address    = int'(lc_in_data[15:8]);
        if (header[31:28] < 4'd4 && header[27:24] == 4'd2) begin
          commit_sent[header[29:28]] = 1'b1;
          commit_tune[header[29:28]] = tune_shadow[header[29:28]];
        end
      end else begin
        if (header[27:24] == 4'd1) begin
          if (header[31:28] == 4'd4 && address < 2)
            front_shadow[address] = lc_in_data;
          if (header[31:28] < 4'd4 && address == 3)
            tune_shadow[header[29:28]] = lc_in_data[25:0];
        end
        address++;
        words_left--;
      end
      if (words_left == 0 && header[31:28] == 4'd4 && header[27:24] == 4'd1) begin
        set_sent = 1'b1;
        sent_set = front_shadow;
      end
    end
  end

  // =========================================================================
  // Candidates
  // =========================================================================
  bbrx_front_track fronts [$];
  bbrx_phase_track phases [LANES][$];
  int              entry [LANES];
  int              entry_next [LANES];
  longint          entry_deadline [LANES];
  bit              entry_cancelled [LANES];

  longint rf_edge = 0;
  longint sample_index = 0;
  longint capture_edge = 0;
  longint release_edge = 0;
  bit     running = 1'b0;
  int     recent_i [4];
  int     recent_q [4];
  int     gain_after [RING];
  int     parity = -1;
  longint last_centre [LANES];
  bit     seen_valid [LANES];
  int     reset_edges = 0;

  function automatic void restart_contexts();
    for (int context_id = 0; context_id < LANES; context_id++) begin
      bbrx_phase_track track;
      track = new();
      phases[context_id].delete();
      phases[context_id].push_back(track);
      entry[context_id]      = context_id;
      entry_next[context_id] = -1;
    end
  endfunction

  always @(negedge rst_rf_n) begin
    running = 1'b0;
    set_sent = 1'b0;
    commit_sent = '0;
    fronts.delete();
    restart_contexts();
    foreach (gain_after[index])
      gain_after[index] = RESET_GAIN;
  end

  // Every front-end candidate starts from the reset state. Samples captured
  // before the DC estimate starts leave the DC register cleared, or pass it
  // unchanged with the estimate at zero.
  always @(posedge rst_rf_n) begin
    longint release_index;
    release_index = sample_index + 1;
    fronts.delete();
    for (int start = -START_EARLY; start <= START_LATE; start++)
      for (int raw = 0; raw <= 1; raw++) begin
        bbrx_front_track track;
        track = new();
        track.dc_first  = release_index + start;
        track.raw_first = raw != 0;
        for (longint index = release_index - 3; index < release_index; index++)
          track.step(index, recent_i[index & 3], recent_q[index & 3]);
        fronts.push_back(track);
      end
    restart_contexts();
    parity       = -1;
    release_edge = rf_edge;
    foreach (seen_valid[lane])
      seen_valid[lane] = 1'b0;
    running = 1'b1;
    if (verbose)
      $display("sample reference: %0d lane samples compared before this family reset (%0t)", compared, $realtime);
  end

  always @(negedge rst_lc_n) begin
    foreach (fronts[position])
      fronts[position].cancelled = 1'b1;
    for (int context_id = 0; context_id < LANES; context_id++) begin
      foreach (phases[context_id][position])
        phases[context_id][position].cancelled = 1'b1;
      entry_cancelled[context_id] = 1'b1;
    end
  end

  function automatic void merge_front(ref bbrx_front_track kept [$], input bbrx_front_track track);
    foreach (kept[position])
      if (kept[position].same(track, sample_index))
        return;
    kept.push_back(track);
  endfunction

  function automatic void merge_phase(ref bbrx_phase_track kept [$], input bbrx_phase_track track);
    foreach (kept[position])
      if (kept[position].same(track, sample_index))
        return;
    kept.push_back(track);
  endfunction

  // A set on its way forks each candidate into one that takes its DC part,
  // its I/Q part or both at this sample. At the deadline the set must have
  // arrived, unless a controller reset cancelled it.
  task automatic offer_set();
    bbrx_front_track kept [$];
    foreach (fronts[position]) begin
      bbrx_front_track track;
      track = fronts[position];
      if (!track.dc_pending && !track.iq_pending) begin
        merge_front(kept, track);
        continue;
      end
      if (track.dc_pending) begin
        bbrx_front_track taken;
        taken = track.copy();
        taken.take_dc();
        merge_front(kept, taken);
      end
      if (track.iq_pending) begin
        bbrx_front_track taken;
        taken = track.copy();
        taken.take_iq();
        merge_front(kept, taken);
      end
      if (track.dc_pending && track.iq_pending) begin
        bbrx_front_track taken;
        taken = track.copy();
        taken.take_dc();
        taken.take_iq();
        merge_front(kept, taken);
      end
      if (sample_index < track.deadline)
        merge_front(kept, track);
      else if (track.cancelled) begin
        track.dc_pending = 1'b0;
        track.iq_pending = 1'b0;
        merge_front(kept, track);
      end
    end
    fronts = kept;
  endtask

  task automatic send_set();
    foreach (fronts[position]) begin
      bbrx_front_track track;
      track = fronts[position];
      if (track.dc_pending)
        track.take_dc();
      if (track.iq_pending)
        track.take_iq();
      track.dc_next    = int'(sent_set[1][3:0]);
      track.gain_next  = int'($signed(sent_set[0][15:0]));
      track.phase_next = int'($signed(sent_set[0][31:16]));
      track.dc_pending = track.dc_next != track.dc_shift;
      track.iq_pending = track.gain_next != track.gain_g || track.phase_next != track.phase_p;
      track.deadline   = sample_index + SET_ARRIVAL;
      track.cancelled  = 1'b0;
    end
    if (verbose)
      $display("sample reference: front-end set %h %h sent at ADC sample %0d (%0t)",
               sent_set[0], sent_set[1], sample_index, $realtime);
  endtask

  // A committed tuning word waits on every candidate of its context_id, and
  // the lane's crossbar entry waits beside it.
  task automatic send_commit(input int lane);
    int value;
    value = int'(commit_tune[lane][23:0]);
    foreach (phases[lane][position]) begin
      phases[lane][position].queue_word(value, sample_index + COMMIT_LATE);
      phases[lane][position].cancelled = 1'b0;
    end
    if (int'(commit_tune[lane][25:24]) != entry[lane] || entry_next[lane] >= 0) begin
      entry_next[lane]      = int'(commit_tune[lane][25:24]);
      entry_deadline[lane]  = sample_index + COMMIT_LATE;
      entry_cancelled[lane] = 1'b0;
    end
    if (verbose)
      $display("sample reference: lane %0d committed with tuning word %h and entry %0d at ADC sample %0d (%0t)",
               lane, commit_tune[lane][23:0], commit_tune[lane][25:24], sample_index, $realtime);
  endtask

  // Each candidate with a word waiting forks at every pair boundary of the
  // window, including a few pairs before the COMMIT was seen.
  task automatic offer_words(input int context_id);
    bbrx_phase_track kept [$];
    bit              any;
    any = 1'b0;
    foreach (phases[context_id][position])
      if (phases[context_id][position].waiting > 0)
        any = 1'b1;
    if (!any) begin
      if (phases[context_id].size() > 1) begin
        foreach (phases[context_id][position])
          merge_phase(kept, phases[context_id][position]);
        phases[context_id] = kept;
      end
      return;
    end
    foreach (phases[context_id][position]) begin
      bbrx_phase_track track;
      track = phases[context_id][position];
      if (track.waiting == 0) begin
        merge_phase(kept, track);
        continue;
      end
      for (longint pair = sample_index - COMMIT_EARLY; pair <= sample_index; pair++) begin
        bbrx_phase_track taken;
        if (pair <= track.start[track.segments - 1] || (parity >= 0 && int'(pair & 1) != parity))
          continue;
        if (pair != sample_index && !(track.next_deadline[0] - COMMIT_LATE == sample_index))
          continue;
        taken = track.copy();
        taken.take(pair);
        merge_phase(kept, taken);
      end
      if (sample_index < track.next_deadline[0] || track.cancelled)
        merge_phase(kept, track);
    end
    if (kept.size() > TRACK_LIMIT) begin
      report($sformatf("context_id %0d has %0d oscillator candidates, more than the reference follows",
                       context_id, kept.size()));
      kept = kept[0:TRACK_LIMIT-1];
    end
    phases[context_id] = kept;
  endtask

  // =========================================================================
  // ADC capture
  // =========================================================================
  // clk_adc rises three clk_rf edges after the edge that samples the strobe.
  logic [3:0] strobe_seen = '0;
  bit         captured = 1'b0;

  always @(posedge clk_rf) begin
    rf_edge++;
    reset_edges = (rst_rf_n === 1'b1) ? 0 : reset_edges + 1;
    strobe_seen = {strobe_seen[2:0], adc_strobe === 1'b1};
    captured    = strobe_seen[3];
    if (captured) begin
      sample_index++;
      capture_edge = rf_edge;
      recent_i[sample_index & 3] = int'($signed(adc_i));
      recent_q[sample_index & 3] = int'($signed(adc_q));
      if (running) begin
        if (set_sent) begin
          send_set();
          set_sent = 1'b0;
        end
        for (int lane = 0; lane < LANES; lane++)
          if (commit_sent[lane]) begin
            send_commit(lane);
            commit_sent[lane] = 1'b0;
          end
        offer_set();
        if (fronts.size() > TRACK_LIMIT) begin
          report($sformatf("%0d front-end candidates, more than the reference follows", fronts.size()));
          fronts = fronts[0:TRACK_LIMIT-1];
        end
        foreach (fronts[position])
          fronts[position].step(sample_index, recent_i[sample_index & 3], recent_q[sample_index & 3]);
        for (int context_id = 0; context_id < LANES; context_id++)
          offer_words(context_id);
        if (verbose && (sample_index % 16384) == 0)
          $display("sample reference: %0d lane samples compared, %0d front-end and %0d/%0d/%0d/%0d oscillator candidates",
                   compared, fronts.size(), phases[0].size(), phases[1].size(), phases[2].size(), phases[3].size());
        for (int lane = 0; lane < LANES; lane++)
          if (entry_next[lane] >= 0 && sample_index > entry_deadline[lane] && !entry_cancelled[lane])
            report($sformatf("lane %0d still takes context_id %0d, %0d ADC samples after its commit to context_id %0d",
                             lane, entry[lane], COMMIT_LATE, entry_next[lane]));
        for (int lane = 0; lane < LANES; lane++)
          if (!seen_valid[lane] && rf_edge - release_edge == FIRST_VALID)
            report($sformatf("lane %0d has no valid sample %0d clk_rf cycles after the family reset",
                             lane, FIRST_VALID));
      end
    end
  end

  // The gain word after each clk_adc rf_edge. The code in force for a sample
  // is the word after the rf_edge eight captures before it.
  always @(negedge clk_rf)
    if (captured)
      gain_after[sample_index & (RING - 1)] = $isunknown(rf_gain) ? RESET_GAIN : int'(rf_gain);

  // =========================================================================
  // Lane samples
  // =========================================================================
  // The port values are taken at the clk_rf falling rf_edge before the lane's
  // clock rf_edge, so the check never races the crossbar's registers.
  logic [3:0][11:0] held_i;
  logic [3:0][11:0] held_q;
  logic [3:0]       held_valid;
  logic [3:0][5:0]  held_gain;
  longint           held_edge;

  always @(negedge clk_rf) begin
    held_i     = lane_i;
    held_q     = lane_q;
    held_valid = lane_valid;
    held_gain  = lane_gain;
    held_edge  = rf_edge + 1;
  end

  // Output of one context_id for the filter centred on sample n
  function automatic void predict(input bbrx_front_track front, input bbrx_phase_track phase,
                                  input longint centre, output int out_i, output int out_q);
    longint sum_i;
    longint sum_q;
    sum_i = 0;
    sum_q = 0;
    for (int tap = 0; tap < 11; tap++) begin
      longint sample;
      int     slot;
      int     angle;
      int     cosine;
      int     sine_value;
      int     mixed_i;
      int     mixed_q;
      if (halfband[tap] == 0)
        continue;
      sample     = centre + 5 - tap;
      slot       = int'(sample & (RING - 1));
      angle      = phase.at(sample) >> 12;
      sine_value = sine[angle];
      cosine     = sine[(angle + 1024) & 4095];
      mixed_i    = int'((longint'(front.corrected_i[slot]) * cosine
                         + longint'(front.corrected_q[slot]) * sine_value + 1024) >>> 11);
      mixed_q    = int'((longint'(front.corrected_q[slot]) * cosine
                         - longint'(front.corrected_i[slot]) * sine_value + 1024) >>> 11);
      sum_i     += longint'(halfband[tap]) * mixed_i;
      sum_q     += longint'(halfband[tap]) * mixed_q;
    end
    out_i = int'((sum_i + 1024) >>> 11);
    out_q = int'((sum_q + 1024) >>> 11);
  endfunction

  // Compares one lane sample with every pair of candidates, and keeps the
  // candidates that give it. Returns 0 when none does.
  function automatic bit match(input int context_id, input longint centre, input int value_i, input int value_q,
                               output int first_i, output int first_q);
    bit front_hit [$];
    bit phase_hit [$];
    bit any;
    any = 1'b0;
    first_i = 0;
    first_q = 0;
    foreach (fronts[position])
      front_hit.push_back(1'b0);
    foreach (phases[context_id][position])
      phase_hit.push_back(1'b0);
    foreach (fronts[front])
      foreach (phases[context_id][phase]) begin
        int out_i;
        int out_q;
        predict(fronts[front], phases[context_id][phase], centre, out_i, out_q);
        if (!any && front == 0 && phase == 0) begin
          first_i = out_i;
          first_q = out_q;
        end
        if (out_i == value_i && out_q == value_q) begin
          front_hit[front] = 1'b1;
          phase_hit[phase] = 1'b1;
          any = 1'b1;
        end
      end
    if (!any)
      return 1'b0;
    for (int position = fronts.size() - 1; position >= 0; position--)
      if (!front_hit[position])
        fronts.delete(position);
    for (int position = phases[context_id].size() - 1; position >= 0; position--)
      if (!phase_hit[position])
        phases[context_id].delete(position);
    return 1'b1;
  endfunction

  task automatic observe(input int lane);
    longint edge_seen;
    int     value_i;
    int     value_q;
    int     contexts [$];
    bit     checked;
    string  tried;

    edge_seen = held_edge;
    if (reset_edges > 2 && held_valid[lane] !== 1'b0)
      report($sformatf("lane %0d smp_valid is %b in rst_rf_n", lane, held_valid[lane]));
    if (!running || held_valid[lane] !== 1'b1)
      return;
    if ($isunknown({held_i[lane], held_q[lane], held_gain[lane]})) begin
      report($sformatf("lane %0d sample is unknown while smp_valid is 1", lane));
      return;
    end
    value_i = int'($signed(held_i[lane]));
    value_q = int'($signed(held_q[lane]));

    contexts.push_back(entry[lane]);
    if (entry_next[lane] >= 0)
      contexts.push_front(entry_next[lane]);

    checked = 1'b0;
    tried   = "";
    foreach (contexts[position]) begin
      int     context_id;
      longint centre_edge;
      longint centre;
      int     expected_i;
      int     expected_q;
      int     expected_gain;

      context_id     = contexts[position];
      centre_edge = edge_seen - LANE_LATENCY - 2 * context_id;
      if ((capture_edge - centre_edge) % 4 != 0) begin
        tried = {tried, $sformatf(" context_id %0d: not a capture rf_edge", context_id)};
        continue;
      end
      centre = sample_index - (capture_edge - centre_edge) / 4;
      if (seen_valid[lane] && centre != last_centre[lane] + 2) begin
        tried = {tried, $sformatf(" context_id %0d: centre %0d after %0d", context_id, centre, last_centre[lane])};
        continue;
      end
      if (parity >= 0 && int'(centre & 1) != parity) begin
        tried = {tried, $sformatf(" context_id %0d: odd centre", context_id)};
        continue;
      end
      if (!match(context_id, centre, value_i, value_q, expected_i, expected_q)) begin
        tried = {tried, $sformatf(" context_id %0d: %0d %0d", context_id, expected_i, expected_q)};
        continue;
      end

      // The gain code of the centre sample
      expected_gain = gain_after[(centre - GAIN_DELAY) & (RING - 1)];
      if (int'(held_gain[lane]) != expected_gain)
        report($sformatf("lane %0d smp_gain %0d where the code in force for its centre sample is %0d",
                         lane, held_gain[lane], expected_gain));

      if (context_id == entry_next[lane]) begin
        entry[lane]      = context_id;
        entry_next[lane] = -1;
      end
      parity            = int'(centre & 1);
      last_centre[lane] = centre;
      seen_valid[lane]  = 1'b1;
      compared++;
      checked = 1'b1;
      break;
    end
    if (!checked) begin
      report($sformatf("lane %0d sample %0d %0d at ADC sample %0d after the family reset matches no candidate:%s",
                       lane, value_i, value_q, sample_index, tried));
      seen_valid[lane] = 1'b0;
    end
  endtask

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always @(posedge lane_clock[lane])
      observe(lane);
  end

  // A run that compared no sample has not checked anything
  final
    if (compared == 0)
      $error("BENCH FAIL: the sample reference compared no lane sample");

endmodule
