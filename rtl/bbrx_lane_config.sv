// ---------------------------------------------------------------------------
// bbrx_lane_config.sv : lane configuration port and set transfer
// ---------------------------------------------------------------------------
module bbrx_lane_config (
  // link controller side
  input  logic        clk_lc,
  input  logic        rst_lc_n,
  input  logic        family_clear,
  input  logic        cfg_valid,
  output logic        cfg_ready,
  input  logic [2:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic        cfg_last,

  // lane side
  input  logic        clk_lane,
  input  logic        rst_lane_n,
  input  logic        link_clear,
  output logic [63:0] sync_word,
  output logic [7:0]  uap,
  output logic [6:0]  whiten_init,
  output logic        id_mode,
  output logic        edr,
  output logic        enable,
  output logic [6:0]  corr_threshold,
  output logic        loaded
);

  localparam logic [2:0] ADDR_SYNC_LO = 3'd0;
  localparam logic [2:0] ADDR_SYNC_HI = 3'd1;
  localparam logic [2:0] ADDR_LINK    = 3'd2;

  // =========================================================================
  // Port registers
  // =========================================================================

  logic        word_taken;
  logic        word_last;
  logic [2:0]  word_addr;
  logic [31:0] word_data;

  always_ff @(posedge clk_lc or negedge rst_lc_n) begin
    if (!rst_lc_n) begin
      word_taken <= 1'b0;
      word_last  <= 1'b0;
    end else if (family_clear) begin
      word_taken <= 1'b0;
      word_last  <= 1'b0;
    end else begin
      word_taken <= cfg_valid & cfg_ready;
      word_last  <= cfg_last;
    end
  end

  always_ff @(posedge clk_lc) begin
    word_addr <= cfg_addr;
    word_data <= cfg_data;
  end

  // =========================================================================
  // Holding registers
  // =========================================================================
  // No reset: the lane side may load these while the link controller side
  // is being reset, so they must not change under it.

  logic [31:0] hold_sync_lo;
  logic [31:0] hold_sync_hi;
  logic [24:0] hold_link;

  always_ff @(posedge clk_lc) begin
    if (word_taken && word_addr == ADDR_SYNC_LO) begin
      hold_sync_lo <= word_data;
    end
    if (word_taken && word_addr == ADDR_SYNC_HI) begin
      hold_sync_hi <= word_data;
    end
    if (word_taken && word_addr == ADDR_LINK) begin
      hold_link <= word_data[24:0];
    end
  end

  // =========================================================================
  // Request and ready
  // =========================================================================
  // Four-phase handshake. A reset only ever lowers request or acknowledge,
  // which the other side never takes for a new set, so a reset of either
  // side alone cannot load a set whose words are still being written.

  logic commit;
  logic commit_wait;
  logic request;
  logic acknowledge;
  logic acknowledge_sync;
  logic idle;
  logic raise;

  assign commit = word_taken & word_last;
  assign idle   = ~request & ~acknowledge_sync;
  assign raise  = commit_wait & idle;

  // Request rises from the registered commit, one cycle after the last
  // holding write. A reset that meets the commit edge then reaches every
  // register of this side before request could rise, so a half-written
  // set is never offered. A commit that follows the previous one before its
  // return phase has ended also waits here.
  always_ff @(posedge clk_lc or negedge rst_lc_n) begin
    if (!rst_lc_n) begin
      commit_wait <= 1'b0;
      request     <= 1'b0;
    end else if (family_clear) begin
      commit_wait <= 1'b0;
      request     <= 1'b0;
    end else begin
      commit_wait <= commit | (commit_wait & ~idle);
      if (raise) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  // Ready falls on the edge that takes the last word, so the port pins
  // reach this register through one gate. It rises again once the lane
  // side has loaded the set.
  always_ff @(posedge clk_lc or negedge rst_lc_n) begin
    if (!rst_lc_n) begin
      cfg_ready <= 1'b0;
    end else if (family_clear) begin
      cfg_ready <= 1'b0;
    end else begin
      cfg_ready <= ~(cfg_valid & cfg_ready & cfg_last) & ~commit & ~commit_wait & ~raise
                   & ~(request & ~acknowledge_sync);
    end
  end

  bbrx_sync u_acknowledge_sync (
    .clk      (clk_lc),
    .rst_n    (rst_lc_n),
    .clear    (family_clear),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // =========================================================================
  // Lane side
  // =========================================================================

  logic request_sync;
  logic load;

  bbrx_sync u_request_sync (
    .clk      (clk_lane),
    .rst_n    (rst_lane_n),
    .clear    (link_clear),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign load = request_sync & ~acknowledge;

  assign loaded = load;

  always_ff @(posedge clk_lane or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      acknowledge <= 1'b0;
    end else if (link_clear) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // Registers in force, cleared by the family reset alone
  always_ff @(posedge clk_lane or negedge rst_lane_n) begin
    if (!rst_lane_n) begin
      sync_word      <= '0;
      uap            <= '0;
      whiten_init    <= '0;
      id_mode        <= 1'b0;
      edr            <= 1'b0;
      enable         <= 1'b0;
      corr_threshold <= '0;
    end else if (load) begin
      sync_word      <= {hold_sync_hi, hold_sync_lo};
      uap            <= hold_link[7:0];
      whiten_init    <= hold_link[14:8];
      id_mode        <= hold_link[15];
      edr            <= hold_link[16];
      enable         <= hold_link[17];
      corr_threshold <= hold_link[24:18];
    end
  end

endmodule
