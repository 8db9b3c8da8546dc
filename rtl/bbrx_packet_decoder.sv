// ---------------------------------------------------------------------------
// bbrx_packet_decoder.sv : packet header and payload decoding control
// ---------------------------------------------------------------------------
module bbrx_packet_decoder (
  input  logic        clk,
  input  logic        rst_n,

  // set in force
  input  logic [7:0]  uap,
  input  logic [6:0]  whiten_init,
  input  logic        id_mode,
  input  logic        edr,
  input  logic [31:0] sample_count,

  // lane front
  input  logic        sync_found,
  input  logic [6:0]  corr_peak,
  input  logic [7:0]  gain_code,
  input  logic        gfsk_bit_valid,
  input  logic        gfsk_bit,
  output logic        rx_active,

  // lane configuration
  input  logic        abort,

  // demodulator
  output logic        demod_start,
  output logic        demod_enable,
  output logic        demod_three_bits,
  input  logic        demod_sync_done,
  input  logic        demod_sync_error,
  input  logic        demod_symbol_valid,
  input  logic [2:0]  demod_symbol_bits,

  // payload buffer
  output logic        dec_start,
  output logic        dec_word_valid,
  output logic [31:0] dec_word,
  output logic        dec_done,
  output logic [31:0] dec_header,
  output logic [31:0] dec_timestamp,
  output logic [31:0] dec_status,

  // early record
  output logic        early_valid,
  output logic [31:0] early_header,
  output logic [31:0] early_timestamp,
  output logic [31:0] early_status
);

  typedef enum logic [3:0] {
    IDLE,
    TRAILER,
    HEADER,
    HEADER_CHECK,
    EDR_SYNC,
    PAYLOAD,
    FLUSH,
    DONE,
    CLOSE
  } state_t;

  typedef enum logic [2:0] {
    CODING_NONE,
    CODING_FEC13,
    CODING_FEC23,
    CODING_DPSK
  } coding_t;

  state_t  state;
  coding_t coding;

  // =========================================================================
  // Packet set, latched at detection
  // =========================================================================
  logic        packet_edr;
  logic [31:0] timestamp;
  logic [6:0]  peak;
  logic        accept;

  assign accept = (state == IDLE) && sync_found;

  // A commit taken into force during a packet ends it at once. An ID packet
  // is complete at its hit and has nothing to end.
  logic receiving;
  logic aborting;
  logic aborted;

  assign receiving = state == TRAILER || state == HEADER || state == HEADER_CHECK || state == EDR_SYNC ||
                     state == PAYLOAD;
  assign aborting  = abort && (receiving || (accept && !id_mode));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aborted <= 1'b0;
    end else if (accept) begin
      aborted <= aborting;
    end else if (aborting) begin
      aborted <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_edr <= 1'b0;
      timestamp  <= '0;
      peak       <= '0;
    end else if (accept) begin
      packet_edr <= edr;
      timestamp  <= sample_count;
      peak       <= corr_peak;
    end
  end

  // =========================================================================
  // Bit sources
  // =========================================================================
  logic fec13_in_valid;
  logic fec13_valid;
  logic fec13_bit;
  logic fec13_fixed;
  logic fec23_in_valid;
  logic fec23_valid;
  logic fec23_bit;
  logic fec23_fixed;

  assign fec13_in_valid = gfsk_bit_valid && (state == HEADER || (state == PAYLOAD && coding == CODING_FEC13));
  assign fec23_in_valid = gfsk_bit_valid && state == PAYLOAD && coding == CODING_FEC23;

  bbrx_fec13 u_fec13 (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (accept),
    .in_valid  (fec13_in_valid),
    .in_bit    (gfsk_bit),
    .out_valid (fec13_valid),
    .out_bit   (fec13_bit),
    .fixed     (fec13_fixed)
  );

  bbrx_fec23 u_fec23 (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (accept),
    .in_valid  (fec23_in_valid),
    .in_bit    (gfsk_bit),
    .out_valid (fec23_valid),
    .out_bit   (fec23_bit),
    .fixed     (fec23_fixed)
  );

  // DPSK symbols leave most significant bit first, one bit per cycle.
  logic [2:0] symbol_shift;
  logic [1:0] symbol_left;
  logic       symbol_load;

  assign symbol_load = demod_symbol_valid && state == PAYLOAD && coding == CODING_DPSK;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_left <= '0;
    end else if (accept) begin
      symbol_left <= '0;
    end else if (symbol_load) begin
      symbol_left <= demod_three_bits ? 2'd3 : 2'd2;
    end else if (symbol_left != 2'd0) begin
      symbol_left <= symbol_left - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_load) begin
      symbol_shift <= demod_symbol_bits;
    end else if (symbol_left != 2'd0) begin
      symbol_shift <= {symbol_shift[1:0], 1'b0};
    end
  end

  // One coded stream per state, dewhitened
  logic coded_valid;
  logic coded_bit;
  logic whiten_mask;
  logic data_bit;

  always_comb begin
    coded_valid = 1'b0;
    coded_bit   = 1'b0;
    if (state == HEADER) begin
      coded_valid = fec13_valid;
      coded_bit   = fec13_bit;
    end else if (state == PAYLOAD) begin
      case (coding)
        CODING_FEC13: begin
          coded_valid = fec13_valid;
          coded_bit   = fec13_bit;
        end
        CODING_FEC23: begin
          coded_valid = fec23_valid;
          coded_bit   = fec23_bit;
        end
        CODING_DPSK: begin
          coded_valid = symbol_left != 2'd0;
          coded_bit   = symbol_shift[2];
        end
        default: begin
          coded_valid = gfsk_bit_valid;
          coded_bit   = gfsk_bit;
        end
      endcase
    end
  end

  bbrx_whitening u_whitening (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (accept),
    .seed    (whiten_init),
    .advance (coded_valid),
    .mask    (whiten_mask)
  );

  assign data_bit = coded_bit ^ whiten_mask;

  // =========================================================================
  // Packet header
  // =========================================================================
  logic [4:0] header_count;
  logic [9:0] header;
  logic       hec_zero;
  logic       header_bit;

  assign header_bit = (state == HEADER) && coded_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_count <= '0;
      header       <= '0;
    end else if (accept) begin
      header_count <= '0;
      header       <= '0;
    end else if (header_bit) begin
      header_count <= header_count + 5'd1;
      if (header_count < 5'd10) begin
        header[header_count[3:0]] <= data_bit;
      end
    end
  end

  bbrx_hec u_hec (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (accept),
    .uap     (uap),
    .shift   (header_bit),
    .data_in (data_bit),
    .zero    (hec_zero)
  );

  logic [2:0] lt_addr;
  logic [3:0] packet_type;
  logic       flow;
  logic       arqn;
  logic       seqn;

  assign lt_addr     = header[2:0];
  assign packet_type = header[6:3];
  assign flow        = header[7];
  assign arqn        = header[8];
  assign seqn        = header[9];

  // =========================================================================
  // Packet type table
  // =========================================================================
  coding_t     type_coding;
  logic [1:0]  type_header_bytes;
  logic [10:0] type_limit;
  logic        type_crc;
  logic        type_three_bits;
  logic        type_supported;

  always_comb begin
    type_coding       = CODING_NONE;
    type_header_bytes = 2'd0;
    type_limit        = 11'd0;
    type_crc          = 1'b0;
    type_three_bits   = 1'b0;
    type_supported    = 1'b1;
    case ({packet_edr, packet_type})
      5'h00, 5'h01, 5'h10, 5'h11: begin
      end
      5'h03, 5'h13: begin
        type_coding       = CODING_FEC23;
        type_header_bytes = 2'd1;
        type_limit        = 11'd18;
        type_crc          = 1'b1;
      end
      5'h05, 5'h15: begin
        type_coding = CODING_FEC13;
        type_limit  = 11'd10;
      end
      5'h04: begin
        type_header_bytes = 2'd1;
        type_limit        = 11'd28;
        type_crc          = 1'b1;
      end
      5'h0B: begin
        type_header_bytes = 2'd2;
        type_limit        = 11'd185;
        type_crc          = 1'b1;
      end
      5'h0F: begin
        type_header_bytes = 2'd2;
        type_limit        = 11'd341;
        type_crc          = 1'b1;
      end
      5'h14: begin
        type_coding       = CODING_DPSK;
        type_header_bytes = 2'd2;
        type_limit        = 11'd56;
        type_crc          = 1'b1;
      end
      5'h18: begin
        type_coding       = CODING_DPSK;
        type_header_bytes = 2'd2;
        type_limit        = 11'd85;
        type_crc          = 1'b1;
        type_three_bits   = 1'b1;
      end
      5'h1A: begin
        type_coding       = CODING_DPSK;
        type_header_bytes = 2'd2;
        type_limit        = 11'd369;
        type_crc          = 1'b1;
      end
      5'h1B: begin
        type_coding       = CODING_DPSK;
        type_header_bytes = 2'd2;
        type_limit        = 11'd554;
        type_crc          = 1'b1;
        type_three_bits   = 1'b1;
      end
      5'h1E: begin
        type_coding       = CODING_DPSK;
        type_header_bytes = 2'd2;
        type_limit        = 11'd681;
        type_crc          = 1'b1;
      end
      5'h1F: begin
        type_coding       = CODING_DPSK;
        type_header_bytes = 2'd2;
        type_limit        = 11'd1023;
        type_crc          = 1'b1;
        type_three_bits   = 1'b1;
      end
      default: begin
        type_supported = 1'b0;
      end
    endcase
  end

  // Decisions taken when the header is complete
  logic        hec_ok;
  logic [1:0]  header_bytes;
  logic [10:0] limit;
  logic        has_crc;
  logic        has_payload;
  logic        unsupported;
  logic        sync_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coding           <= CODING_NONE;
      hec_ok           <= 1'b0;
      header_bytes     <= '0;
      limit            <= '0;
      has_crc          <= 1'b0;
      has_payload      <= 1'b0;
      unsupported      <= 1'b0;
      sync_error       <= 1'b0;
      demod_three_bits <= 1'b0;
    end else if (accept) begin
      coding      <= CODING_NONE;
      hec_ok      <= 1'b0;
      has_crc     <= 1'b0;
      has_payload <= 1'b0;
      unsupported <= 1'b0;
      sync_error  <= 1'b0;
    end else if (state == HEADER_CHECK) begin
      coding           <= type_coding;
      hec_ok           <= hec_zero;
      header_bytes     <= type_header_bytes;
      limit            <= type_limit;
      has_crc          <= hec_zero && type_crc;
      has_payload      <= hec_zero && type_limit != 11'd0;
      unsupported      <= hec_zero && !type_supported;
      demod_three_bits <= type_three_bits;
    end else if (state == EDR_SYNC && demod_sync_done && demod_sync_error) begin
      has_crc     <= 1'b0;
      has_payload <= 1'b0;
      sync_error  <= 1'b1;
    end
  end

  // =========================================================================
  // Payload length
  // =========================================================================
  logic [12:3] payload_header;
  logic [9:0]  length_field;
  logic [11:0] requested;
  logic        length_error;
  logic [10:0] stored_bytes;
  logic [13:0] stored_bits;

  always_comb begin
    case (header_bytes)
      2'd1:    length_field = {5'b00000, payload_header[7:3]};
      2'd2:    length_field = payload_header[12:3];
      default: length_field = '0;
    endcase
    if (header_bytes == 2'd0) begin
      requested = {1'b0, limit};
    end else begin
      requested = {2'b00, length_field} + {10'd0, header_bytes};
    end
  end

  assign length_error = requested > {1'b0, limit};
  assign stored_bytes = length_error ? limit : requested[10:0];
  assign stored_bits  = {stored_bytes, 3'b000};

  // =========================================================================
  // Payload bit classes
  // =========================================================================
  logic [13:0] payload_count;
  logic        in_payload_header;
  logic        in_body;
  logic        in_crc;
  logic        payload_finished;
  logic        payload_bit;
  logic        crc_zero;

  assign payload_bit       = (state == PAYLOAD) && coded_valid;
  assign in_payload_header = payload_count < {9'd0, header_bytes, 3'b000};
  assign in_body           = !in_payload_header && payload_count < stored_bits;
  assign in_crc            = !in_payload_header && !in_body;
  assign payload_finished  = !in_payload_header && payload_count == stored_bits + (has_crc ? 14'd16 : 14'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_count  <= '0;
      payload_header <= '0;
    end else if (accept) begin
      payload_count  <= '0;
      payload_header <= '0;
    end else if (payload_bit && !payload_finished) begin
      payload_count <= payload_count + 14'd1;
      if (in_payload_header && payload_count[3:0] >= 4'd3 && payload_count[3:0] <= 4'd12) begin
        payload_header[payload_count[3:0]] <= data_bit;
      end
    end
  end

  bbrx_crc16 u_crc (
    .clk     (clk),
    .rst_n   (rst_n),
    .load    (accept),
    .uap     (uap),
    .shift   (payload_bit && !payload_finished),
    .data_in (data_bit),
    .zero    (crc_zero)
  );

  // =========================================================================
  // Word packing, first bit in bit 0
  // =========================================================================
  logic [31:0] word;
  logic [4:0]  word_fill;
  logic        store_bit;
  logic [31:0] partial_mask;

  // A packet cut short by the watchdog can end inside a byte. Its bits are
  // cleared so that bytes past LENGTH stay 0.
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      partial_mask[8 * index +: 8] = (index < int'(word_fill[4:3])) ? 8'hFF : 8'h00;
    end
  end

  assign store_bit = payload_bit && !payload_finished && !in_crc;

  always_ff @(posedge clk) begin
    if (accept || state == FLUSH || (store_bit && word_fill == 5'd31)) begin
      word <= '0;
    end else if (store_bit) begin
      word[word_fill] <= data_bit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_fill      <= '0;
      dec_word_valid <= 1'b0;
    end else begin
      dec_word_valid <= (store_bit && word_fill == 5'd31) || (state == FLUSH && word_fill != 5'd0);
      if (accept || state == FLUSH) begin
        word_fill <= '0;
      end else if (store_bit) begin
        word_fill <= word_fill + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_bit && word_fill == 5'd31) begin
      dec_word <= {data_bit, word[30:0]};
    end else if (state == FLUSH) begin
      dec_word <= word & partial_mask;
    end
  end

  // =========================================================================
  // Corrections, saturating
  // =========================================================================
  logic [7:0] fec_fixed;
  logic       fixed_now;

  assign fixed_now = (fec13_fixed && (state == HEADER || state == PAYLOAD)) || (fec23_fixed && state == PAYLOAD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fec_fixed <= '0;
    end else if (accept) begin
      fec_fixed <= '0;
    end else if (fixed_now && fec_fixed != 8'hFF) begin
      fec_fixed <= fec_fixed + 8'd1;
    end
  end

  // =========================================================================
  // Watchdog
  // =========================================================================
  // The lane front stops its bits when the lane is disabled in mid-packet.
  // After 2,047 cycles (32 symbols) with neither a GFSK bit nor a DPSK
  // symbol the packet ends with what it has, so the lane never hangs.
  logic [10:0] quiet_cycles;
  logic        waiting;
  logic        timeout;
  logic        timed_out;

  assign waiting = (state == TRAILER || state == HEADER || state == EDR_SYNC || state == PAYLOAD);
  assign timeout = waiting && quiet_cycles == 11'h7FF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_cycles <= '0;
      timed_out    <= 1'b0;
    end else begin
      if (accept || gfsk_bit_valid || demod_symbol_valid) begin
        quiet_cycles <= '0;
      end else if (waiting) begin
        quiet_cycles <= quiet_cycles + 11'd1;
      end
      if (accept) begin
        timed_out <= 1'b0;
      end else if (timeout) begin
        timed_out <= 1'b1;
      end
    end
  end

  // =========================================================================
  // Packet sequence
  // =========================================================================
  logic [1:0] trailer_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trailer_count <= '0;
    end else if (accept) begin
      trailer_count <= '0;
    end else if (state == TRAILER && gfsk_bit_valid) begin
      trailer_count <= trailer_count + 2'd1;
    end
  end

  logic id_packet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      id_packet <= 1'b0;
    end else if (aborting) begin
      id_packet <= (state == IDLE) ? 1'b0 : id_packet;
      state     <= FLUSH;
    end else begin
      case (state)
        IDLE: begin
          if (sync_found) begin
            id_packet <= id_mode;
            state     <= id_mode ? FLUSH : TRAILER;
          end
        end
        TRAILER: begin
          if (timeout) begin
            state <= FLUSH;
          end else if (gfsk_bit_valid && trailer_count == 2'd3) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (timeout) begin
            state <= FLUSH;
          end else if (header_bit && header_count == 5'd17) begin
            state <= HEADER_CHECK;
          end
        end
        HEADER_CHECK: begin
          if (!hec_zero || type_limit == 11'd0) begin
            state <= FLUSH;
          end else if (type_coding == CODING_DPSK) begin
            state <= EDR_SYNC;
          end else begin
            state <= PAYLOAD;
          end
        end
        EDR_SYNC: begin
          if (timeout) begin
            state <= FLUSH;
          end else if (demod_sync_done) begin
            state <= demod_sync_error ? FLUSH : PAYLOAD;
          end
        end
        PAYLOAD: begin
          if (payload_finished || timeout) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          state <= DONE;
        end
        DONE: begin
          state <= CLOSE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // =========================================================================
  // Lane front and demodulator control
  // =========================================================================
  // rx_active falls one cycle after dec_done, so a clock gate enabled by it
  // still clears the pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_active    <= 1'b0;
      dec_start    <= 1'b0;
      demod_start  <= 1'b0;
      demod_enable <= 1'b0;
    end else begin
      dec_start   <= accept;
      demod_start <= accept && edr && !id_mode && !aborting;
      if (accept) begin
        rx_active <= 1'b1;
      end else if (state == CLOSE) begin
        rx_active <= 1'b0;
      end
      if (accept) begin
        demod_enable <= edr && !id_mode && !aborting;
      end else if (aborting || state == FLUSH || (state == HEADER_CHECK && (!hec_zero || type_coding != CODING_DPSK))) begin
        demod_enable <= 1'b0;
      end
    end
  end

  // =========================================================================
  // Header, timestamp and trailer words
  // =========================================================================
  logic [10:0] delivered_length;
  logic        crc_ok;
  logic        length_flag;

  always_comb begin
    if (!has_payload) begin
      delivered_length = '0;
    end else if ((timed_out || aborted) && !in_crc) begin
      delivered_length = payload_count[13:3];
    end else begin
      delivered_length = stored_bytes;
    end
  end

  assign crc_ok      = has_crc && crc_zero && !timed_out && !aborted;
  assign length_flag = has_payload && length_error && !in_payload_header;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_done      <= 1'b0;
      dec_header    <= '0;
      dec_timestamp <= '0;
      dec_status    <= '0;
    end else begin
      dec_done <= (state == DONE);
      if (state == DONE) begin
        dec_timestamp <= timestamp;
        if (id_packet) begin
          dec_header <= 32'h0002_0000;
        end else begin
          dec_header <= {2'b00, packet_edr, hec_ok, packet_type, lt_addr, flow, arqn, seqn, 1'b0, 6'b000000, delivered_length};
        end
        dec_status <= {crc_ok, has_crc, 1'b0, length_flag, 1'b0, sync_error, unsupported, aborted,
                       fec_fixed, gain_code, 1'b0, peak};
      end
    end
  end

  // =========================================================================
  // Early record
  // =========================================================================
  // Sent for a header that passed its HEC and announces a payload, so the
  // link controller learns of a long packet before its full record.
  logic early_now;

  assign early_now = state == HEADER_CHECK && hec_zero && type_supported && type_limit != 11'd0 && !abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_valid     <= 1'b0;
      early_header    <= '0;
      early_timestamp <= '0;
      early_status    <= '0;
    end else begin
      early_valid <= early_now;
      if (early_now) begin
        early_header    <= {2'b00, packet_edr, 1'b1, packet_type, lt_addr, flow, arqn, seqn, 1'b0, 1'b1, 16'h0000};
        early_timestamp <= timestamp;
        early_status    <= {16'h0000, gain_code, 1'b0, peak};
      end
    end
  end

endmodule
