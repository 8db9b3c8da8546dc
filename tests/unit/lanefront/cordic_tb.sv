// ---------------------------------------------------------------------------
// cordic_tb.sv : CORDIC phase and magnitude accuracy bench
// ---------------------------------------------------------------------------
module cordic_tb;

  localparam int    LATENCY = 8;
  localparam int    VECTORS = 4000;
  localparam real   TWO_PI  = 6.283185307179586;
  localparam real   GAIN    = 1.6467602;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // -------------------------------------------------------------------------
  // Devices at 12 and 8 bits
  // -------------------------------------------------------------------------
  logic              in_valid;
  logic signed [11:0] wide_i;
  logic signed [11:0] wide_q;
  logic signed [7:0]  narrow_i;
  logic signed [7:0]  narrow_q;
  logic              wide_valid;
  logic              narrow_valid;
  logic [11:0]       wide_phase;
  logic [11:0]       narrow_phase;
  logic [12:0]       wide_magnitude;
  logic [8:0]        narrow_magnitude;

  bbrx_cordic #(.WIDTH(12)) u_wide (
    .test_mode (1'b0),
    .clear     (1'b0),
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_i      (wide_i),
    .in_q      (wide_q),
    .out_valid (wide_valid),
    .phase     (wide_phase),
    .magnitude (wide_magnitude)
  );

  bbrx_cordic #(.WIDTH(8)) u_narrow (
    .test_mode (1'b0),
    .clear     (1'b0),
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_i      (narrow_i),
    .in_q      (narrow_q),
    .out_valid (narrow_valid),
    .phase     (narrow_phase),
    .magnitude (narrow_magnitude)
  );

  // -------------------------------------------------------------------------
  // Stimulus record
  // -------------------------------------------------------------------------
  int sent_wide_i   [VECTORS];
  int sent_wide_q   [VECTORS];
  int sent_narrow_i [VECTORS];
  int sent_narrow_q [VECTORS];

  int  received;
  int  errors;
  real worst_wide;
  real worst_narrow;
  real worst_magnitude;
  int  first_valid_cycle;
  int  first_sent_cycle;
  int  cycle;

  function automatic real phase_error(input int i_value, input int q_value, input logic [11:0] measured);
    real expected;
    real difference;
    expected = $atan2(real'(q_value), real'(i_value)) / TWO_PI * 4096.0;
    if (expected < 0.0) expected = expected + 4096.0;
    difference = real'(measured) - expected;
    while (difference > 2048.0) difference = difference - 4096.0;
    while (difference < -2048.0) difference = difference + 4096.0;
    return difference < 0.0 ? -difference : difference;
  endfunction

  // -------------------------------------------------------------------------
  // Checker
  // -------------------------------------------------------------------------
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (wide_valid) begin
      real error_wide;
      real error_narrow;
      real radius;
      real expected_magnitude;
      real magnitude_error;
      if (received == 0) first_valid_cycle = cycle - first_sent_cycle;
      error_wide   = phase_error(sent_wide_i[received], sent_wide_q[received], wide_phase);
      error_narrow = phase_error(sent_narrow_i[received], sent_narrow_q[received], narrow_phase);
      radius = $sqrt(real'(sent_wide_i[received] * sent_wide_i[received] + sent_wide_q[received] * sent_wide_q[received]));
      expected_magnitude = radius * GAIN;
      magnitude_error = real'(wide_magnitude) - expected_magnitude;
      if (magnitude_error < 0.0) magnitude_error = -magnitude_error;
      if (radius >= 256.0 && error_wide > worst_wide) worst_wide = error_wide;
      if (error_narrow > worst_narrow && radius >= 256.0) worst_narrow = error_narrow;
      if (magnitude_error > worst_magnitude) worst_magnitude = magnitude_error;
      if (radius >= 256.0 && error_wide > 1.0) begin
        errors++;
        $display("wide phase error %f at (%0d, %0d): %0d", error_wide, sent_wide_i[received], sent_wide_q[received], wide_phase);
      end
      if (radius >= 256.0 && error_narrow > 1.0) begin
        errors++;
        $display("narrow phase error %f at (%0d, %0d): %0d", error_narrow, sent_narrow_i[received], sent_narrow_q[received], narrow_phase);
      end
      if (magnitude_error > 2.0) begin
        errors++;
        $display("magnitude error %f at (%0d, %0d): %0d", magnitude_error, sent_wide_i[received], sent_wide_q[received], wide_magnitude);
      end
      if (narrow_valid !== wide_valid) errors++;
      received++;
    end
  end

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------
  initial begin
    in_valid = 1'b0;
    wide_i = '0;
    wide_q = '0;
    narrow_i = '0;
    narrow_q = '0;
    cycle = 0;
    received = 0;
    errors = 0;
    worst_wide = 0.0;
    worst_narrow = 0.0;
    worst_magnitude = 0.0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);

    for (int n = 0; n < VECTORS; n++) begin
      int value_i;
      int value_q;
      if (n < 8) begin
        value_i = (n[0] ? -2048 : 2047);
        value_q = (n[1] ? -2048 : 2047);
        if (n[2]) value_q = 0;
      end else begin
        value_i = int'($urandom_range(4095)) - 2048;
        value_q = int'($urandom_range(4095)) - 2048;
      end
      sent_wide_i[n] = value_i;
      sent_wide_q[n] = value_q;
      sent_narrow_i[n] = value_i >>> 4;
      sent_narrow_q[n] = value_q >>> 4;
      @(negedge clk);
      if (n == 0) first_sent_cycle = cycle;
      in_valid = 1'b1;
      wide_i = 12'(value_i);
      wide_q = 12'(value_q);
      narrow_i = 8'(value_i >>> 4);
      narrow_q = 8'(value_q >>> 4);
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 4) @(posedge clk);

    $display("FIGURE worst_phase_error_12bit %f", worst_wide);
    $display("FIGURE worst_phase_error_8bit %f", worst_narrow);
    $display("FIGURE worst_magnitude_error %f", worst_magnitude);
    $display("FIGURE latency %0d", first_valid_cycle);
    if (first_valid_cycle != LATENCY) errors++;
    if (received != VECTORS) begin
      errors++;
      $display("received %0d of %0d", received, VECTORS);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
