// ---------------------------------------------------------------------------
// bbrx_channelizer.sv : four-context NCO, mixer and half-band decimator
// ---------------------------------------------------------------------------
module bbrx_channelizer (
  input  logic             clk_rf,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic [2:0]       frame_cycle,
  input  logic [11:0]      adc_sample_i,
  input  logic [11:0]      adc_sample_q,
  input  logic [5:0]       adc_gain,
  input  logic [3:0][23:0] tuning_word,

  output logic [1:0]       out_context,
  output logic [11:0]      out_i,
  output logic [11:0]      out_q,
  output logic             out_valid,
  output logic [5:0]       out_gain
);

  // ==========================================================================
  // ADC sample capture
  // ==========================================================================

  // The clk_adc register changes at the edges after which frame_cycle is 0
  // and 4. The even sample is taken at the next edge and copied into the pair
  // register with the odd one, so both stay valid for frame cycles 5 to 4.
  logic [11:0] even_i;
  logic [11:0] even_q;
  logic [11:0] pair_even_i;
  logic [11:0] pair_even_q;
  logic [11:0] pair_odd_i;
  logic [11:0] pair_odd_q;
  logic        clk_even;
  logic        clk_pair;

  bbrx_clock_gate u_even_gate (
    .clk         (clk_rf),
    .enable      (frame_cycle == 3'd0),
    .test_enable (test_mode),
    .clk_gated   (clk_even)
  );

  bbrx_clock_gate u_pair_gate (
    .clk         (clk_rf),
    .enable      (frame_cycle == 3'd4),
    .test_enable (test_mode),
    .clk_gated   (clk_pair)
  );

  always_ff @(posedge clk_even) begin
    if (frame_cycle == 3'd0) begin
      even_i <= adc_sample_i;
      even_q <= adc_sample_q;
    end
  end

  always_ff @(posedge clk_pair) begin
    if (frame_cycle == 3'd4) begin
      pair_even_i <= even_i;
      pair_even_q <= even_q;
      pair_odd_i  <= adc_sample_i;
      pair_odd_q  <= adc_sample_q;
    end
  end

  // ==========================================================================
  // Mixer input, one context per cycle
  // ==========================================================================

  // Frame cycle 2c+6 holds the even sample of context c, 2c+7 its odd sample.
  logic [11:0] mixer_i;
  logic [11:0] mixer_q;

  always_ff @(posedge clk_rf) begin
    if (frame_cycle[0]) begin
      mixer_i <= pair_even_i;
      mixer_q <= pair_even_q;
    end else begin
      mixer_i <= pair_odd_i;
      mixer_q <= pair_odd_q;
    end
  end

  // ==========================================================================
  // Oscillator
  // ==========================================================================

  logic [11:0] phase;
  logic [11:0] cosine;
  logic [11:0] sine;

  bbrx_nco u_nco (
    .clk         (clk_rf),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .frame_cycle (frame_cycle),
    .tuning_word (tuning_word),
    .phase       (phase)
  );

  bbrx_sincos_table u_table (
    .clk    (clk_rf),
    .phase  (phase),
    .cosine (cosine),
    .sine   (sine)
  );

  // ==========================================================================
  // Mixer and decimator
  // ==========================================================================

  logic [12:0] mixed_i;
  logic [12:0] mixed_q;
  logic [11:0] filtered_i;
  logic [11:0] filtered_q;

  bbrx_mixer u_mixer (
    .clk      (clk_rf),
    .sample_i (mixer_i),
    .sample_q (mixer_q),
    .cosine   (cosine),
    .sine     (sine),
    .out_i    (mixed_i),
    .out_q    (mixed_q)
  );

  bbrx_halfband u_halfband (
    .clk         (clk_rf),
    .test_mode   (test_mode),
    .even_sample (frame_cycle[0]),
    .in_i        (mixed_i),
    .in_q        (mixed_q),
    .out_i       (filtered_i),
    .out_q       (filtered_q)
  );

  // ==========================================================================
  // Output register
  // ==========================================================================

  // Valid stays low for eight frames after reset, until the delay lines hold
  // only samples mixed after the oscillator restarted.
  logic [2:0] warmup_count;
  logic       primed;

  always_ff @(posedge clk_rf or negedge rst_n) begin
    if (!rst_n) begin
      warmup_count <= '0;
      primed       <= 1'b0;
    end else if (frame_cycle == 3'd7 && !primed) begin
      warmup_count <= warmup_count + 3'd1;
      primed       <= warmup_count == 3'd7;
    end
  end

  always_ff @(posedge clk_rf or negedge rst_n) begin
    if (!rst_n) begin
      out_context <= '0;
      out_valid   <= 1'b0;
    end else begin
      out_context <= frame_cycle[2:1];
      out_valid   <= primed && !frame_cycle[0];
    end
  end

  always_ff @(posedge clk_rf) begin
    out_i <= filtered_i;
    out_q <= filtered_q;
  end

  // ==========================================================================
  // Gain code at the filter centre
  // ==========================================================================

  // The half-band output of a pair is centred on the even sample two pairs
  // back, and every context mixes the same samples, so one code per pair is
  // carried. The even sample's code moves one register per frame, and the
  // output code loads at the edge to frame cycle 1, ahead of the context 0
  // slot, with the code of the sample at the centre of that frame's slots.
  logic [3:0][5:0] centre_line;

  always_ff @(posedge clk_even) begin
    if (frame_cycle == 3'd0) begin
      centre_line <= {centre_line[2:0], adc_gain};
      out_gain    <= centre_line[3];
    end
  end

endmodule
