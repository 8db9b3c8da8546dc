// ---------------------------------------------------------------------------
// bbrx_tb_radio.sv : radio ADC, sample strobe and gain model
// ---------------------------------------------------------------------------
module bbrx_tb_radio (
  input  logic       clk_rf,
  input  logic [5:0] rf_gain,
  output logic [9:0] adc_i,
  output logic [9:0] adc_q,
  output logic       adc_strobe
);

  localparam int  MAX_SAMPLES   = 262144;
  localparam int  NOISE_SAMPLES = 1024;
  localparam real STROBE_DELAY  = 1.0;
  localparam real DATA_DELAY    = 2.0;

  logic [19:0] samples [MAX_SAMPLES];
  int          sample_count = 0;

  // Scenario position: -1 before start, then the index of the last sample
  // launched. Before and after the scenario the radio repeats its opening
  // noise, so the AGC sees a realistic floor.
  int          scenario_sample = -1;
  bit          scenario_running = 1'b0;
  bit          scenario_done = 1'b0;
  bit          start_request = 1'b0;
  longint      launch_count = 0;
  longint      start_launch = 0;

  // Stimulus changes within a case: from halve_from on both rails are
  // halved (6 dB down), and sample repeat_at goes out repeat_count extra
  // times, which delays the rest of the case by that many samples.
  int          halve_from   = -1;
  int          repeat_at    = -1;
  int          repeat_count = 0;

  // Every sample is scaled by 2^((rf_gain - 32) / 4), the case samples
  // being the radio's output at code 32. The sample launched seven launches
  // after the edge that changed rf_gain, captured at the eighth clk_adc
  // edge, is the first at the new gain. A closed-loop case (+closed_loop,
  // or set by a run sequence) also traces rf_gain and checks its steps
  // against the case's gain.hex.
  localparam int UNITY_CODE  = 32;
  localparam int GAIN_DELAY  = 7;
  localparam int MAX_CHECKS  = 8;

  bit          closed_loop = 1'b0;
  logic [5:0]  gain_seen [GAIN_DELAY + 1];
  logic [5:0]  gain_applied = 6'(UNITY_CODE);
  logic [5:0]  gain_traced = 6'(UNITY_CODE);
  string       gain_trace = "";
  int          errors = 0;

  // Gain checks of a case (gain.hex): rf_gain in force at scenario sample
  // last minus that at sample first must equal step within tolerance.
  logic [79:0] gain_checks [MAX_CHECKS];
  int          check_count = 0;
  int          gain_at_first [MAX_CHECKS];
  int          traced_sample = -1;

  initial begin
    adc_i      = '0;
    adc_q      = '0;
    adc_strobe = 1'b0;
    foreach (gain_seen[index])
      gain_seen[index] = 6'(UNITY_CODE);
    closed_loop = $test$plusargs("closed_loop");
    if (closed_loop)
      $display("bench: rf_gain is traced and its steps are checked");
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (%0t)", message, $realtime);
  endtask

  // =========================================================================
  // Case loading
  // =========================================================================
  task automatic load(input string path, input int count);
    $readmemh(path, samples);
    sample_count     = count;
    halve_from       = -1;
    repeat_at        = -1;
    repeat_count     = 0;
    scenario_sample  = -1;
    scenario_running = 1'b0;
    scenario_done    = 1'b0;
    if (closed_loop)
      load_gain_checks(path.substr(0, path.len() - 9));
  endtask

  // A closed-loop case must say how rf_gain moves, so that it cannot pass
  // with the AGC standing still.
  task automatic load_gain_checks(input string folder);
    int file;

    check_count   = 0;
    traced_sample = -1;
    gain_trace    = "";
    foreach (gain_checks[index])
      gain_checks[index] = '1;
    file = $fopen({folder, "/gain.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("missing case %s: no gain.hex for the closed loop", folder));
      return;
    end
    $fclose(file);
    $readmemh({folder, "/gain.hex"}, gain_checks);
    while (check_count < MAX_CHECKS && gain_checks[check_count] !== '1)
      check_count++;
    if (check_count == 0)
      fail($sformatf("missing case %s: gain.hex is empty", folder));
  endtask

  task automatic start();
    start_request = 1'b1;
    wait (scenario_running || scenario_done);
  endtask

  // =========================================================================
  // Gain trace and checks
  // =========================================================================
  function automatic int check_first(input int index);
    return int'(gain_checks[index][79:48]);
  endfunction

  function automatic int check_last(input int index);
    return int'(gain_checks[index][47:16]);
  endfunction

  task automatic trace_gain();
    if (!closed_loop || scenario_sample < 0 || scenario_sample == traced_sample)
      return;
    traced_sample = scenario_sample;
    if (scenario_sample == 0 || gain_applied != gain_traced)
      gain_trace = {gain_trace, $sformatf(" %0d:%0d", scenario_sample, gain_applied)};
    gain_traced = gain_applied;

    for (int index = 0; index < check_count; index++) begin
      int step;
      int tolerance;
      int moved;

      if (scenario_sample == check_first(index))
        gain_at_first[index] = int'(gain_applied);
      if (scenario_sample != check_last(index))
        continue;
      step      = int'($signed(gain_checks[index][15:8]));
      tolerance = int'(gain_checks[index][7:0]);
      moved     = int'(gain_applied) - gain_at_first[index];
      $display("bench: rf_gain %0d at scenario sample %0d, %0d at %0d, step %0d, expected %0d +/- %0d",
               gain_at_first[index], check_first(index), gain_applied, check_last(index),
               moved, step, tolerance);
      if (moved < step - tolerance || moved > step + tolerance)
        fail($sformatf("rf_gain moved by %0d steps where %0d +/- %0d are expected",
                       moved, step, tolerance));
    end

    if (scenario_done) begin
      $display("bench: rf_gain trace (scenario sample:code)%s", gain_trace);
      for (int index = 0; index < check_count; index++)
        if (check_last(index) >= sample_count)
          fail($sformatf("gain check at scenario sample %0d lies beyond the case",
                         check_last(index)));
    end
  endtask

  // Scaled, rounded half up and saturated to 10 bits like the ADC
  function automatic logic [9:0] gained(input logic [9:0] rail, input logic [5:0] code);
    real value;
    value = $floor(real'($signed(rail)) * 2.0 ** ((real'(code) - real'(UNITY_CODE)) / 4.0) + 0.5);
    if (value > 511.0)
      return 10'sd511;
    if (value < -512.0)
      return -10'sd512;
    return 10'($rtoi(value));
  endfunction

  function automatic logic [19:0] apply_gain(input logic [19:0] sample);
    return {gained(sample[19:10], gain_applied), gained(sample[9:0], gain_applied)};
  endfunction

  // =========================================================================
  // Sample launch
  // =========================================================================
  // Every fourth clk_rf edge launches a sample. The strobe is sampled high at
  // the following edge only, and data moves 2 ns after the launching edge.
  function automatic logic [19:0] scaled(input logic [19:0] sample);
    if (halve_from < 0 || scenario_sample < halve_from)
      return sample;
    return {10'($signed(sample[19:10]) >>> 1), 10'($signed(sample[9:0]) >>> 1)};
  endfunction

  function automatic logic [19:0] next_sample();
    int noise_length;

    noise_length = (sample_count < NOISE_SAMPLES) ? sample_count : NOISE_SAMPLES;
    if (start_request && !scenario_running && !scenario_done) begin
      scenario_running = 1'b1;
      start_request    = 1'b0;
      start_launch     = launch_count;
    end
    if (scenario_running) begin
      if (scenario_sample == repeat_at && repeat_count > 0) begin
        repeat_count--;
        return scaled(samples[scenario_sample]);
      end
      scenario_sample++;
      if (scenario_sample == sample_count - 1) begin
        scenario_running = 1'b0;
        scenario_done    = 1'b1;
      end
      return scaled(samples[scenario_sample]);
    end
    if (noise_length == 0)
      return '0;
    return samples[int'(launch_count % longint'(noise_length))];
  endfunction

  // rf_gain is read 1 ns after each launching edge, which is a clk_adc edge,
  // so a change made at that edge is seen at once and never races it.
  initial begin
    logic [19:0] sample;
    int          slot;

    forever begin
      @(posedge clk_rf);
      launch_count++;
      slot         = int'(launch_count % longint'(GAIN_DELAY + 1));
      gain_applied = gain_seen[(slot + 1) % (GAIN_DELAY + 1)];
      sample       = apply_gain(next_sample());
      trace_gain();
      #(STROBE_DELAY);
      gain_seen[slot] = $isunknown(rf_gain) ? 6'(UNITY_CODE) : rf_gain;
      adc_strobe = 1'b1;
      #(DATA_DELAY - STROBE_DELAY);
      {adc_i, adc_q} = sample;
      @(posedge clk_rf);
      #(STROBE_DELAY);
      adc_strobe = 1'b0;
      repeat (2) @(posedge clk_rf);
    end
  end

endmodule
