// ---------------------------------------------------------------------------
// bbrx_dpsk_demod.sv : EDR differential phase demodulator
// ---------------------------------------------------------------------------
module bbrx_dpsk_demod #(
  parameter int REFERENCE_OFFSET = 512
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        sync_found,
  input  logic [8:0]  sync_index,
  input  logic        start,
  input  logic        enable,
  input  logic        three_bits,
  input  logic [11:0] freq_offset,

  input  logic        hist_valid,
  input  logic [8:0]  hist_index,
  output logic        read_request,
  output logic [8:0]  read_index,
  input  logic        read_grant,
  input  logic        read_valid,
  input  logic [7:0]  read_i,
  input  logic [7:0]  read_q,

  output logic        sync_done,
  output logic        sync_error,
  output logic        symbol_valid,
  output logic [2:0]  symbol_bits
);

  // Reference and sync symbols, read at seven timing phases each
  localparam logic [3:0] SEARCH_SYMBOLS = 4'd11;
  localparam int         PHASES         = 7;
  localparam logic [2:0] ON_TIME        = 3'd3;

  // =========================================================================
  // Symbol timing
  // =========================================================================
  logic [8:0] anchor;
  logic       running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor <= '0;
    end else if (sync_found) begin
      anchor <= sync_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (!enable) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end
  end

  // =========================================================================
  // History reads
  // =========================================================================
  // The reference symbol is centred 64 symbols after the last sync symbol
  // (trailer, header, 5 us guard and half a symbol), so REFERENCE_OFFSET of
  // 512 samples wraps onto the sync symbol's own history address. Once the
  // third sample after a symbol's centre is written, the reference and sync
  // symbols are read at every phase from three samples early to three late,
  // which covers a guard of 4.75 to 5.25 us and one sample of error in
  // sync_index. Payload symbols are read once, at the phase chosen over the
  // sync sequence.
  logic [8:0] symbol_address;
  logic [2:0] reads_left;
  logic [3:0] symbols_read;
  logic [2:0] chosen;
  logic       trigger;

  assign trigger      = running && reads_left == 3'd0 && hist_valid && hist_index == symbol_address + 9'd3;
  assign read_request = (reads_left != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_address <= '0;
      reads_left     <= '0;
      read_index     <= '0;
      symbols_read   <= '0;
    end else if (start) begin
      symbol_address <= anchor + 9'(REFERENCE_OFFSET);
      reads_left     <= '0;
      symbols_read   <= '0;
    end else if (!running) begin
      reads_left <= '0;
    end else if (trigger) begin
      if (symbols_read < SEARCH_SYMBOLS) begin
        reads_left <= 3'(PHASES);
        read_index <= symbol_address - 9'd3;
      end else begin
        reads_left <= 3'd1;
        read_index <= symbol_address - 9'd3 + {6'd0, chosen};
      end
    end else if (read_grant) begin
      reads_left <= reads_left - 3'd1;
      read_index <= read_index + 9'd1;
      if (reads_left == 3'd1) begin
        symbol_address <= symbol_address + 9'd8;
        if (symbols_read < SEARCH_SYMBOLS) begin
          symbols_read <= symbols_read + 4'd1;
        end
      end
    end
  end

  // The offset is taken from the sync word estimate at detection and held.
  // The lane front's tracking follows GFSK decisions, which are noise in the
  // DPSK part, and it was seen to pull a 25 kHz offset most of the way to 0
  // by the end of the header.
  logic [8:0] held_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_offset <= '0;
    end else if (sync_found) begin
      held_offset <= freq_offset[8:0];
    end
  end

  // =========================================================================
  // Phase and magnitude of each sample
  // =========================================================================
  logic        phase_valid;
  logic [11:0] phase;
  logic [8:0]  magnitude;

  bbrx_cordic #(.WIDTH(8)) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .clear     (start),
    .in_valid  (read_valid && running),
    .in_i      (read_i),
    .in_q      (read_q),
    .out_valid (phase_valid),
    .phase     (phase),
    .magnitude (magnitude)
  );

  // =========================================================================
  // Differential phase less the offset over one symbol
  // =========================================================================
  // Phases leave the CORDIC in read order, so a counter names the timing
  // phase of each during the search.
  logic [3:0]  symbols_done;
  logic [2:0]  candidate;
  logic [2:0]  phase_candidate;
  logic        searching;
  logic [11:0] previous_phase [PHASES];
  logic [11:0] previous;
  logic [11:0] difference;
  logic [2:0]  difference_candidate;
  logic [3:0]  difference_symbol;
  logic        difference_valid;

  assign searching       = symbols_done < SEARCH_SYMBOLS;
  assign phase_candidate = searching ? candidate : chosen;

  always_comb begin
    previous = previous_phase[PHASES-1];
    for (int index = 0; index < PHASES - 1; index++) begin
      if (phase_candidate == 3'(index)) begin
        previous = previous_phase[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase_valid) begin
      previous_phase[phase_candidate] <= phase;
      difference                      <= phase - previous - {held_offset, 3'b000};
      difference_candidate            <= phase_candidate;
      difference_symbol               <= symbols_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols_done     <= '0;
      candidate        <= '0;
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= phase_valid && running && symbols_done != 4'd0;
      if (start) begin
        symbols_done <= '0;
        candidate    <= '0;
      end else if (phase_valid && running && searching) begin
        candidate <= (candidate == 3'(PHASES - 1)) ? 3'd0 : candidate + 3'd1;
        if (candidate == 3'(PHASES - 1)) begin
          symbols_done <= symbols_done + 4'd1;
        end
      end
    end
  end

  // =========================================================================
  // Decision and Gray mapping
  // =========================================================================
  logic [11:0] rounded;
  logic [2:0]  step;
  logic [1:0]  quadrant;

  assign rounded  = difference + 12'd256;
  assign step     = rounded[11:9];
  assign quadrant = difference[11:10];

  // =========================================================================
  // Timing phase choice and sync check
  // =========================================================================
  // The timing phase with the fewest sync mismatches wins, and among those
  // the one with the largest magnitude sum over the reference and sync
  // symbols, the phase nearest on time on a tie. Without a matched filter the
  // transmit pulse leaves enough intersymbol interference that a phase error
  // fit over the ten sync steps favoured the wrong phase, and at 36 taps the
  // largest magnitude alone once fell on a phase that missed 7 of 10 steps.
  logic [2:0]  expected_step;
  logic [12:0] magnitude_sum [PHASES];
  logic [3:0]  mismatches [PHASES];
  logic        last_sync;
  logic        decide;

  // Sync steps after the reference symbol, in units of pi/4 (5 is -3pi/4)
  always_comb begin
    case (difference_symbol)
      4'd2, 4'd4, 4'd6, 4'd7: expected_step = 3'd5;
      default:                expected_step = 3'd3;
    endcase
  end

  assign last_sync = difference_symbol == SEARCH_SYMBOLS - 4'd1 && difference_candidate == 3'(PHASES - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < PHASES; index++) begin
        magnitude_sum[index] <= '0;
      end
    end else if (start) begin
      for (int index = 0; index < PHASES; index++) begin
        magnitude_sum[index] <= '0;
      end
    end else if (phase_valid && running && searching) begin
      for (int index = 0; index < PHASES; index++) begin
        if (candidate == 3'(index)) begin
          magnitude_sum[index] <= magnitude_sum[index] + {4'd0, magnitude};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < PHASES; index++) begin
        mismatches[index] <= '0;
      end
      decide <= 1'b0;
    end else begin
      decide <= difference_valid && running && last_sync;
      if (start) begin
        for (int index = 0; index < PHASES; index++) begin
          mismatches[index] <= '0;
        end
      end else if (difference_valid && difference_symbol < SEARCH_SYMBOLS) begin
        for (int index = 0; index < PHASES; index++) begin
          if (difference_candidate == 3'(index)) begin
            mismatches[index] <= mismatches[index] + {3'b000, step != expected_step};
          end
        end
      end
    end
  end

  // Candidate order: fewer mismatches first, then the larger magnitude sum,
  // then the phase nearest on time, the early one first. The rank in the
  // key's low bits makes every key distinct, so a tree of comparisons picks
  // the same phase as a scan in that order. The tree's last comparison is
  // made a cycle after the count is complete, to keep it off the clock period.
  function automatic logic [2:0] rank(input int index);
    case (index)
      3:       return 3'd6;
      2:       return 3'd5;
      4:       return 3'd4;
      1:       return 3'd3;
      5:       return 3'd2;
      0:       return 3'd1;
      default: return 3'd0;
    endcase
  endfunction

  logic [19:0] key [PHASES];
  logic [19:0] pair_key [3];
  logic [2:0]  pair_index [3];
  logic [19:0] early_key;
  logic [19:0] late_key;
  logic [2:0]  early_index;
  logic [2:0]  late_index;
  logic [19:0] held_early_key;
  logic [19:0] held_late_key;
  logic [2:0]  held_early_index;
  logic [2:0]  held_late_index;
  logic [2:0]  best;
  logic [3:0]  best_mismatches;
  logic        decided;

  always_comb begin
    for (int index = 0; index < PHASES; index++) begin
      key[index] = {~mismatches[index], magnitude_sum[index], rank(index)};
    end
    for (int pair = 0; pair < 3; pair++) begin
      if (key[2*pair+1] > key[2*pair]) begin
        pair_key[pair]   = key[2*pair+1];
        pair_index[pair] = 3'(2 * pair + 1);
      end else begin
        pair_key[pair]   = key[2*pair];
        pair_index[pair] = 3'(2 * pair);
      end
    end
    if (pair_key[1] > pair_key[0]) begin
      early_key   = pair_key[1];
      early_index = pair_index[1];
    end else begin
      early_key   = pair_key[0];
      early_index = pair_index[0];
    end
    if (key[PHASES-1] > pair_key[2]) begin
      late_key   = key[PHASES-1];
      late_index = 3'(PHASES - 1);
    end else begin
      late_key   = pair_key[2];
      late_index = pair_index[2];
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      held_early_key   <= early_key;
      held_late_key    <= late_key;
      held_early_index <= early_index;
      held_late_index  <= late_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= 1'b0;
    end else begin
      decided <= decide;
    end
  end

  assign best            = (held_late_key > held_early_key) ? held_late_index : held_early_index;
  assign best_mismatches = (held_late_key > held_early_key) ? ~held_late_key[19:16] : ~held_early_key[19:16];

  // =========================================================================
  // Sync result, then payload symbols
  // =========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen       <= ON_TIME;
      sync_done    <= 1'b0;
      sync_error   <= 1'b0;
      symbol_valid <= 1'b0;
      symbol_bits  <= '0;
    end else begin
      symbol_valid <= 1'b0;
      if (start) begin
        chosen     <= ON_TIME;
        sync_done  <= 1'b0;
        sync_error <= 1'b0;
      end else if (decided) begin
        chosen     <= best;
        sync_done  <= 1'b1;
        sync_error <= best_mismatches != 4'd0;
      end else if (difference_valid && running && difference_symbol == SEARCH_SYMBOLS && sync_done) begin
        symbol_valid <= 1'b1;
        if (three_bits) begin
          symbol_bits <= step ^ {1'b0, step[2:1]};
        end else begin
          symbol_bits <= {quadrant[1], quadrant[1] ^ quadrant[0], 1'b0};
        end
      end
    end
  end

endmodule
