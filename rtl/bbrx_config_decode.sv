// ---------------------------------------------------------------------------
// bbrx_config_decode.sv : configuration packets to lane and front-end registers
// ---------------------------------------------------------------------------
module bbrx_config_decode (
  // link controller side
  input  logic             clk_lc,
  input  logic             rst_lc_n,
  input  logic             family_clear,
  input  logic             test_mode,

  input  logic [31:0]      lc_in_data,
  input  logic             lc_in_valid,
  output logic             lc_in_ready,

  output logic [3:0]       cfg_valid,
  input  logic [3:0]       cfg_ready,
  output logic [3:0][2:0]  cfg_addr,
  output logic [3:0][31:0] cfg_data,
  output logic [3:0]       cfg_last,

  // clk_rf side, registers in force
  input  logic             clk_rf,
  input  logic             rst_rf_n,
  input  logic             link_clear,

  output logic [3:0][23:0] tuning_word,
  output logic [3:0][1:0]  xbar_entry,
  output logic [15:0]      iq_gain,
  output logic [15:0]      iq_phase,
  output logic [3:0]       dc_shift,
  output logic [7:0]       agc_target,
  output logic [3:0]       agc_window,
  output logic             agc_enable,
  output logic [5:0]       agc_manual
);

  // =========================================================================
  // Packet fields
  // =========================================================================

  localparam logic [3:0] TARGET_FRONT_END = 4'd4;
  localparam logic [3:0] OP_WRITE         = 4'd1;
  localparam logic [3:0] OP_COMMIT        = 4'd2;

  localparam int FRONT_END_WIDTH = 55;

  localparam logic [FRONT_END_WIDTH-1:0] FRONT_END_RESET = {
    6'd32,       // agc_manual
    1'b1,        // agc_enable
    4'd10,       // agc_window
    8'd64,       // agc_target
    4'd8,        // dc_shift
    16'h0000,    // iq_phase
    16'h4000     // iq_gain
  };

  // =========================================================================
  // Input port
  // =========================================================================
  // Every header is followed by at least two cycles with lc_in_ready low, in
  // which the header is decoded and, if its target is still busy, held.
  logic        accept;
  logic [31:0] word;
  logic        header_valid;
  logic        data_valid;
  logic [7:0]  remaining;
  logic        holding;
  logic [3:0]  target;
  logic [3:0]  op;
  logic [8:0]  address;
  logic        target_busy;
  logic        go;
  logic        ready_next;

  assign accept = lc_in_valid & lc_in_ready;

  always_ff @(posedge clk_lc) begin
    if (accept) begin
      word <= lc_in_data;
    end
  end

  always_comb begin
    if (header_valid) begin
      ready_next = 1'b0;
    end else if (holding) begin
      ready_next = !target_busy;
    end else if (accept && remaining == 8'd0) begin
      ready_next = 1'b0;
    end else begin
      ready_next = 1'b1;
    end
  end

  logic ready_register;

  always_ff @(posedge clk_lc or negedge rst_lc_n) begin
    if (!rst_lc_n) begin
      ready_register <= 1'b0;
    end else if (family_clear) begin
      ready_register <= 1'b0;
    end else begin
      ready_register <= ready_next;
    end
  end

  // The family clear also gates the port directly, so that no word is
  // taken from the clk_lc edge after the clear synchronizer's output rises.
  assign lc_in_ready = ready_register & ~family_clear;

  // =========================================================================
  // Parser
  // =========================================================================

  assign go = holding & ~target_busy;

  always_ff @(posedge clk_lc or negedge rst_lc_n) begin
    if (!rst_lc_n) begin
      header_valid <= 1'b0;
      data_valid   <= 1'b0;
      remaining    <= 8'd0;
      holding      <= 1'b0;
      target       <= 4'd0;
      op           <= 4'd0;
      address      <= 9'd0;
    end else begin
      header_valid <= accept && remaining == 8'd0;
      data_valid   <= accept && remaining != 8'd0;

      if (accept && remaining != 8'd0) begin
        remaining <= remaining - 8'd1;
      end else if (header_valid) begin
        remaining <= word[7:0];
      end

      if (header_valid) begin
        holding <= 1'b1;
      end else if (go) begin
        holding <= 1'b0;
      end

      if (header_valid) begin
        target  <= word[31:28];
        op      <= word[27:24];
        address <= {1'b0, word[15:8]};
      end else if (data_valid) begin
        address <= address + 9'd1;
      end
    end
  end

  // =========================================================================
  // Front-end group
  // =========================================================================

  logic                       front_end_write;
  logic                       front_end_load;
  logic                       front_end_send;
  logic                       front_end_source_busy;
  logic                       front_end_busy;
  logic [FRONT_END_WIDTH-1:0] front_end_shadow;
  logic                       front_end_request;
  logic                       front_end_acknowledge;
  logic [FRONT_END_WIDTH-1:0] front_end_held;
  logic [FRONT_END_WIDTH-1:0] front_end_in_force;

  assign front_end_write = data_valid && target == TARGET_FRONT_END && op == OP_WRITE;

  // A following header is checked two cycles after front_end_send at the
  // earliest, when the source already shows busy.
  assign front_end_busy = front_end_source_busy;

  logic [FRONT_END_WIDTH-1:0] front_end_next;

  always_comb begin
    front_end_next = front_end_shadow;
    if (front_end_write && address == 9'd0) begin
      front_end_next[31:0] = word;
    end else if (front_end_write && address == 9'd1) begin
      front_end_next[35:32] = word[3:0];
      front_end_next[43:36] = word[15:8];
      front_end_next[47:44] = word[19:16];
      front_end_next[48]    = word[20];
      front_end_next[54:49] = word[29:24];
    end
  end

  // The gate is also open during reset, so that the shadow is set where a
  // simulation from a random start sees no reset edge.
  logic clk_front_end_shadow;

  bbrx_clock_gate u_front_end_shadow_gate (
    .clk         (clk_lc),
    .enable      (front_end_write | ~rst_lc_n),
    .test_enable (test_mode),
    .clk_gated   (clk_front_end_shadow)
  );

  always_ff @(posedge clk_front_end_shadow or negedge rst_lc_n) begin
    if (!rst_lc_n) begin
      front_end_shadow <= FRONT_END_RESET;
    end else begin
      front_end_shadow <= front_end_next;
    end
  end

  // The held word is loaded with the packet's last write, and the send
  // follows one cycle later.
  assign front_end_load = (go && target == TARGET_FRONT_END && op == OP_WRITE && remaining == 8'd0) ||
                          (front_end_write && remaining == 8'd0);

  always_ff @(posedge clk_lc or negedge rst_lc_n) begin
    if (!rst_lc_n) begin
      front_end_send <= 1'b0;
    end else if (family_clear) begin
      front_end_send <= 1'b0;
    end else begin
      front_end_send <= front_end_load;
    end
  end

  bbrx_handshake_source #(.WIDTH(FRONT_END_WIDTH)) u_front_end_source (
    .clk         (clk_lc),
    .rst_n       (rst_lc_n),
    .clear       (family_clear),
    .load        (front_end_load),
    .send        (front_end_send),
    .send_data   (front_end_next),
    .busy        (front_end_source_busy),
    .request     (front_end_request),
    .acknowledge (front_end_acknowledge),
    .held_data   (front_end_held)
  );

  bbrx_handshake_sink #(.WIDTH(FRONT_END_WIDTH), .RESET_VALUE(FRONT_END_RESET)) u_front_end_sink (
    .clk         (clk_rf),
    .rst_n       (rst_rf_n),
    .clear       (link_clear),
    .data_rst_n  (rst_rf_n),
    .request     (front_end_request),
    .acknowledge (front_end_acknowledge),
    .held_data   (front_end_held),
    .load        (),
    .data_out    (front_end_in_force)
  );

  assign iq_gain    = front_end_in_force[15:0];
  assign iq_phase   = front_end_in_force[31:16];
  assign dc_shift   = front_end_in_force[35:32];
  assign agc_target = front_end_in_force[43:36];
  assign agc_window = front_end_in_force[47:44];
  assign agc_enable = front_end_in_force[48];
  assign agc_manual = front_end_in_force[54:49];

  // =========================================================================
  // Lanes
  // =========================================================================

  logic [3:0] lane_busy;

  always_comb begin
    if (target < TARGET_FRONT_END) begin
      target_busy = lane_busy[target[1:0]];
    end else if (target == TARGET_FRONT_END) begin
      target_busy = front_end_busy;
    end else begin
      target_busy = 1'b0;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane

    localparam logic [25:0] TUNE_RESET = {2'(lane), 24'd0};

    logic        lane_write;
    logic        commit;
    logic        rf_load;
    logic [31:0] sync_lo;
    logic [31:0] sync_hi;
    logic [24:0] link;
    logic [25:0] tune;
    logic [31:0] commit_sync_hi;
    logic [24:0] commit_link;
    logic        cfg_wait;
    logic        rf_busy;
    logic        rf_request;
    logic        rf_acknowledge;
    logic [25:0] rf_held;
    logic [25:0] rf_in_force;
    logic        clk_shadow;
    logic        clk_commit;
    logic        clk_cfg_data;

    assign lane_write = data_valid && target == 4'(lane) && op == OP_WRITE;
    assign commit     = go && target == 4'(lane) && op == OP_COMMIT;

    // The tuning word is loaded into the held word while its COMMIT header
    // is decoded and while the COMMIT waits for its target, never in the
    // cycle of the commit itself. No write reaches the shadow meanwhile.
    assign rf_load = (header_valid && word[31:28] == 4'(lane) && word[27:24] == OP_COMMIT) ||
                     (holding && target_busy && target == 4'(lane) && op == OP_COMMIT);

    // -----------------------------------------------------------------------
    // Shadow set
    // -----------------------------------------------------------------------
    // The gate is also open during reset, so that the set is cleared where
    // a simulation from a random start sees no reset edge.
    bbrx_clock_gate u_shadow_gate (
      .clk         (clk_lc),
      .enable      (lane_write | ~rst_lc_n),
      .test_enable (test_mode),
      .clk_gated   (clk_shadow)
    );

    always_ff @(posedge clk_shadow or negedge rst_lc_n) begin
      if (!rst_lc_n) begin
        sync_lo <= 32'd0;
        sync_hi <= 32'd0;
        link    <= 25'd0;
        tune    <= TUNE_RESET;
      end else if (lane_write) begin
        case (address)
          9'd0:    sync_lo <= word;
          9'd1:    sync_hi <= word;
          9'd2:    link    <= word[24:0];
          9'd3:    tune    <= word[25:0];
          default: ;
        endcase
      end
    end

    // -----------------------------------------------------------------------
    // Commit register
    // -----------------------------------------------------------------------
    // SYNC_LO goes straight into the cfg_data register and TUNE into the
    // handshake's held word, in the same cycle as these two.
    bbrx_clock_gate u_commit_gate (
      .clk         (clk_lc),
      .enable      (commit),
      .test_enable (test_mode),
      .clk_gated   (clk_commit)
    );

    always_ff @(posedge clk_commit) begin
      if (commit) begin
        commit_sync_hi <= sync_hi;
        commit_link    <= link;
      end
    end

    // -----------------------------------------------------------------------
    // Lane cfg port
    // -----------------------------------------------------------------------
    always_ff @(posedge clk_lc or negedge rst_lc_n) begin
      if (!rst_lc_n) begin
        cfg_valid[lane] <= 1'b0;
        cfg_addr[lane]  <= 3'd0;
        cfg_last[lane]  <= 1'b0;
        cfg_wait        <= 1'b0;
      end else if (family_clear) begin
        cfg_valid[lane] <= 1'b0;
        cfg_addr[lane]  <= 3'd0;
        cfg_last[lane]  <= 1'b0;
        cfg_wait        <= 1'b0;
      end else if (commit) begin
        cfg_valid[lane] <= 1'b1;
        cfg_addr[lane]  <= 3'd0;
        cfg_last[lane]  <= 1'b0;
      end else if (cfg_valid[lane] && cfg_ready[lane]) begin
        cfg_addr[lane] <= cfg_addr[lane] + 3'd1;
        cfg_last[lane] <= (cfg_addr[lane] == 3'd1);
        if (cfg_last[lane]) begin
          cfg_valid[lane] <= 1'b0;
          cfg_wait        <= 1'b1;
        end
      end else if (cfg_wait && cfg_ready[lane]) begin
        cfg_wait <= 1'b0;
      end
    end

    bbrx_clock_gate u_cfg_data_gate (
      .clk         (clk_lc),
      .enable      (commit | (cfg_valid[lane] & cfg_ready[lane])),
      .test_enable (test_mode),
      .clk_gated   (clk_cfg_data)
    );

    always_ff @(posedge clk_cfg_data) begin
      if (commit) begin
        cfg_data[lane] <= sync_lo;
      end else if (cfg_valid[lane] && cfg_ready[lane] && cfg_addr[lane] == 3'd0) begin
        cfg_data[lane] <= commit_sync_hi;
      end else if (cfg_valid[lane] && cfg_ready[lane] && cfg_addr[lane] == 3'd1) begin
        cfg_data[lane] <= {7'd0, commit_link};
      end
    end

    // -----------------------------------------------------------------------
    // Tuning word and crossbar entry into clk_rf
    // -----------------------------------------------------------------------
    bbrx_handshake_source #(.WIDTH(26)) u_rf_source (
      .clk         (clk_lc),
      .rst_n       (rst_lc_n),
      .clear       (family_clear),
      .load        (rf_load),
      .send        (commit),
      .send_data   (tune),
      .busy        (rf_busy),
      .request     (rf_request),
      .acknowledge (rf_acknowledge),
      .held_data   (rf_held)
    );

    bbrx_handshake_sink #(.WIDTH(26), .RESET_VALUE(TUNE_RESET)) u_rf_sink (
      .clk         (clk_rf),
      .rst_n       (rst_rf_n),
      .clear       (link_clear),
      .data_rst_n  (rst_rf_n),
      .request     (rf_request),
      .acknowledge (rf_acknowledge),
      .held_data   (rf_held),
      .load        (),
      .data_out    (rf_in_force)
    );

    assign tuning_word[lane] = rf_in_force[23:0];
    assign xbar_entry[lane]  = rf_in_force[25:24];
    assign lane_busy[lane]   = rf_busy | cfg_valid[lane] | cfg_wait;

  end

endmodule
