// ---------------------------------------------------------------------------
// bbrx_lane_gain.sv : lane digital gain and its level loop
// ---------------------------------------------------------------------------
module bbrx_lane_gain (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic               in_valid,
  input  logic [5:0]         in_gain,
  input  logic               hold,
  output logic signed [11:0] out_i,
  output logic signed [11:0] out_q,
  output logic               out_valid,
  output logic               hist_valid,
  output logic signed [7:0]  hist_i,
  output logic signed [7:0]  hist_q,
  output logic [8:0]         hist_index,
  output logic [7:0]         gain_code
);

  // -------------------------------------------------------------------------
  // Loop settings
  // -------------------------------------------------------------------------
  // The stage applies code + 2 * (32 - in_gain), clamped to 0 to 127, as
  // (8 + stage[2:0]) * 2^stage[6:3] / 2^11, from -48 dB to +48 dB. The code
  // is the stage that applies at radio gain 32, so it goes up to 127 + 62.
  localparam logic [7:0] RESET_CODE  = 8'd64;
  localparam logic [6:0] MAX_STAGE   = 7'd127;
  localparam logic [7:0] RADIO_ZERO  = 8'd32;
  // log2 of 64 * 652 in eighth octaves: the block sum of |I|+|Q| for a
  // constant envelope of 512, which is -12 dBFS at 12 and at 8 bits
  localparam logic [7:0] TARGET_LOG  = 8'd122;
  localparam int         BLOCK_BITS  = 6;
  localparam int         SUM_WIDTH   = 13 + BLOCK_BITS;

  logic [7:0] code;

  function automatic logic [6:0] clamp_stage(input logic signed [9:0] value);
    if (value < 0) begin
      return '0;
    end else if (value > 10'(MAX_STAGE)) begin
      return MAX_STAGE;
    end else begin
      return value[6:0];
    end
  endfunction

  // -------------------------------------------------------------------------
  // Stage code
  // -------------------------------------------------------------------------
  logic signed [9:0] radio_offset;
  logic [6:0]        stage;

  assign radio_offset = 10'(signed'({1'b0, RADIO_ZERO} - {3'b000, in_gain})) <<< 1;
  assign stage        = clamp_stage(10'(code) + radio_offset);

  // -------------------------------------------------------------------------
  // Mantissa multiply
  // -------------------------------------------------------------------------
  logic signed [19:0] product_i;
  logic signed [19:0] product_q;
  logic [3:0]         product_shift;
  logic signed [9:0]  product_offset;
  logic               product_valid;
  logic signed [4:0]  mantissa;
  logic               clk_product;

  assign mantissa = {2'b01, stage[2:0]};

  bbrx_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_mode),
    .clk_gated   (clk_product)
  );

  always_ff @(posedge clk_product) begin
    if (in_valid) begin
      product_i     <= in_i * mantissa;
      product_q     <= in_q * mantissa;
      product_shift <= stage[6:3];
    end
  end

  // The loop works on the stage of the latest sample, so this copy of the
  // offset is reset with the loop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_offset <= '0;
    end else if (in_valid) begin
      product_offset <= radio_offset;
    end
  end

  // -------------------------------------------------------------------------
  // Shift, round and saturate
  // -------------------------------------------------------------------------
  logic signed [35:0] shifted_i;
  logic signed [35:0] shifted_q;
  logic signed [11:0] wide_i;
  logic signed [11:0] wide_q;
  logic signed [7:0]  narrow_i;
  logic signed [7:0]  narrow_q;

  assign shifted_i = 36'(product_i) <<< product_shift;
  assign shifted_q = 36'(product_q) <<< product_shift;

  function automatic logic signed [11:0] round_wide(input logic signed [35:0] value);
    logic signed [35:0] rounded;
    rounded = (value + 36'sd1024) >>> 11;
    if (rounded > 36'sd2047) begin
      return 12'sh7ff;
    end else if (rounded < -36'sd2048) begin
      return 12'sh800;
    end else begin
      return rounded[11:0];
    end
  endfunction

  function automatic logic signed [7:0] round_narrow(input logic signed [35:0] value);
    logic signed [35:0] rounded;
    rounded = (value + 36'sd16384) >>> 15;
    if (rounded > 36'sd127) begin
      return 8'sh7f;
    end else if (rounded < -36'sd128) begin
      return 8'sh80;
    end else begin
      return rounded[7:0];
    end
  endfunction

  logic clk_output;

  assign wide_i   = round_wide(shifted_i);
  assign wide_q   = round_wide(shifted_q);
  assign narrow_i = round_narrow(shifted_i);
  assign narrow_q = round_narrow(shifted_q);

  bbrx_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (test_mode),
    .clk_gated   (clk_output)
  );

  always_ff @(posedge clk_output) begin
    if (product_valid) begin
      out_i  <= wide_i;
      out_q  <= wide_q;
      hist_i <= narrow_i;
      hist_q <= narrow_q;
    end
  end

  // -------------------------------------------------------------------------
  // Valid and history index
  // -------------------------------------------------------------------------
  logic [8:0] next_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      out_valid     <= 1'b0;
      next_index    <= '0;
      hist_index    <= '0;
    end else begin
      product_valid <= in_valid;
      out_valid     <= product_valid;
      if (product_valid) begin
        hist_index <= next_index;
        next_index <= next_index + 9'd1;
      end
    end
  end

  assign hist_valid = out_valid;

  // -------------------------------------------------------------------------
  // Level measurement over blocks of 64 samples
  // -------------------------------------------------------------------------
  logic [BLOCK_BITS-1:0] block_count;
  logic [SUM_WIDTH-1:0]  block_sum;
  logic [SUM_WIDTH-1:0]  measured_sum;
  logic                  measured_valid;
  logic [11:0]           magnitude_i;
  logic [11:0]           magnitude_q;

  // A negative value is taken as its one's complement, one step short of
  // |x|, to save an incrementer. The loop does not see the difference.
  assign magnitude_i = out_i[11] ? 12'(~out_i) : 12'(out_i);
  assign magnitude_q = out_q[11] ? 12'(~out_q) : 12'(out_q);

  // A symbol of eight samples at four times the target level (12 dB over)
  // cuts the gain by 12 dB at once and restarts the block. Without it a
  // strong packet that starts at a high gain is clipped for two blocks or
  // more, which distorts the phase of the preamble and the first sync bits.
  localparam logic [14:0] ATTACK_SUM  = 15'd20864;
  localparam logic [7:0]  ATTACK_STEP = 8'd16;

  logic [14:0] symbol_sum;
  logic [14:0] next_symbol_sum;
  logic        attack;

  assign next_symbol_sum = symbol_sum + 15'(magnitude_i) + 15'(magnitude_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count    <= '0;
      block_sum      <= '0;
      symbol_sum     <= '0;
      measured_sum   <= '0;
      measured_valid <= 1'b0;
      attack         <= 1'b0;
    end else begin
      measured_valid <= 1'b0;
      attack         <= 1'b0;
      if (hold) begin
        block_count <= '0;
        block_sum   <= '0;
        symbol_sum  <= '0;
      end else if (out_valid) begin
        block_count <= block_count + 1'b1;
        symbol_sum  <= (block_count[2:0] == 3'd7) ? '0 : next_symbol_sum;
        if (block_count[2:0] == 3'd7 && next_symbol_sum >= ATTACK_SUM) begin
          block_count <= '0;
          block_sum   <= '0;
          attack      <= 1'b1;
        end else if (block_count == '1) begin
          block_sum      <= '0;
          measured_sum   <= block_sum + SUM_WIDTH'(magnitude_i) + SUM_WIDTH'(magnitude_q);
          measured_valid <= 1'b1;
        end else begin
          block_sum <= block_sum + SUM_WIDTH'(magnitude_i) + SUM_WIDTH'(magnitude_q);
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Logarithm in eighth octaves
  // -------------------------------------------------------------------------
  logic [7:0] measured_log;
  logic       log_valid;
  logic [4:0] leading_one;
  logic [2:0] fraction;

  always_comb begin
    leading_one = '0;
    for (int bit_index = 0; bit_index < SUM_WIDTH; bit_index++) begin
      if (measured_sum[bit_index]) begin
        leading_one = 5'(bit_index);
      end
    end
  end

  always_comb begin
    logic [SUM_WIDTH+2:0] aligned;
    aligned  = {measured_sum, 3'b000} >> leading_one;
    fraction = aligned[2:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measured_log <= '0;
      log_valid    <= 1'b0;
    end else begin
      log_valid <= measured_valid & ~hold;
      if (measured_valid) begin
        measured_log <= {leading_one, fraction};
      end
    end
  end

  // -------------------------------------------------------------------------
  // Gain code update
  // -------------------------------------------------------------------------
  // The update is made on the stage and taken back to the code, so the code
  // never runs on while the stage sits at a limit.
  logic [6:0]        current_stage;
  logic signed [9:0] level_step;
  logic [6:0]        next_stage;
  logic signed [9:0] next_code;

  assign current_stage = clamp_stage(10'(code) + product_offset);
  assign level_step    = attack ? -10'(ATTACK_STEP) : 10'(TARGET_LOG) - 10'(measured_log);
  assign next_stage    = clamp_stage(10'(current_stage) + level_step);
  assign next_code     = 10'(next_stage) - product_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= RESET_CODE;
    end else if ((attack | log_valid) & ~hold) begin
      code <= (next_code < 0) ? '0 : next_code[7:0];
    end
  end

  assign gain_code = code;

endmodule
