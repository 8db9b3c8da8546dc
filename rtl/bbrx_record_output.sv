// ---------------------------------------------------------------------------
// bbrx_record_output.sv : early records, AGE word and pay port order
// ---------------------------------------------------------------------------
module bbrx_record_output #(
  parameter logic [31:0] AGE_OFFSET = 32'd27
) (
  // lane side
  input  logic        clk_lane,
  input  logic        rst_write_n,
  input  logic        link_clear,
  input  logic [31:0] sample_count,
  input  logic        early_valid,
  input  logic [31:0] early_header_in,
  input  logic [31:0] early_timestamp_in,
  input  logic [31:0] early_status_in,

  // link controller side
  input  logic        clk_lc,
  input  logic        rst_read_n,
  input  logic        family_clear,

  // records from the payload buffers
  input  logic        buffer_valid,
  output logic        buffer_ready,
  input  logic [31:0] buffer_data,
  input  logic        buffer_last,

  // port
  output logic        pay_valid,
  input  logic        pay_ready,
  output logic [31:0] pay_data,
  output logic        pay_last
);

  // =========================================================================
  // Early record hold, clk_lane
  // =========================================================================
  // Four-phase handshake: the held words change only while request and
  // acknowledge are both low, so the clk_lc side reads them stable once it
  // sees the request. A reset of either side only lowers its own level,
  // which never starts a transfer. A header that passes while a record is
  // held is dropped.

  logic        early_request;
  logic        early_acknowledge;
  logic        early_acknowledge_sync;
  logic        early_free;
  logic        early_load;
  logic [31:0] early_header;
  logic [31:0] early_timestamp;
  logic [31:0] early_trailer;

  bbrx_sync u_acknowledge_sync (
    .clk      (clk_lane),
    .rst_n    (rst_write_n),
    .clear    (link_clear),
    .data_in  (early_acknowledge),
    .data_out (early_acknowledge_sync)
  );

  assign early_free = !early_request && !early_acknowledge_sync;
  assign early_load = early_valid & early_free;

  always_ff @(posedge clk_lane or negedge rst_write_n) begin
    if (!rst_write_n) begin
      early_request <= 1'b0;
    end else if (link_clear || early_acknowledge_sync) begin
      early_request <= 1'b0;
    end else if (early_load) begin
      early_request <= 1'b1;
    end
  end

  always_ff @(posedge clk_lane) begin
    if (early_load) begin
      early_header    <= early_header_in;
      early_timestamp <= early_timestamp_in;
      early_trailer   <= early_status_in;
    end
  end

  // =========================================================================
  // Sample time into clk_lc
  // =========================================================================
  // The sample count steps by one, so its Gray code changes one bit at a
  // time and each bit can cross on its own synchronizer.

  logic [31:0] time_gray;
  logic [31:0] time_gray_sync;
  logic [31:0] time_binary;
  logic [31:0] time_now;

  always_ff @(posedge clk_lane or negedge rst_write_n) begin
    if (!rst_write_n) begin
      time_gray <= '0;
    end else begin
      time_gray <= sample_count ^ (sample_count >> 1);
    end
  end

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_time_sync
    bbrx_sync u_sync (
      .clk      (clk_lc),
      .rst_n    (rst_read_n),
      .clear    (1'b0),
      .data_in  (time_gray[bit_index]),
      .data_out (time_gray_sync[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_time_binary
    assign time_binary[bit_index] = ^time_gray_sync[31:bit_index];
  end

  always_ff @(posedge clk_lc or negedge rst_read_n) begin
    if (!rst_read_n) begin
      time_now <= '0;
    end else begin
      time_now <= time_binary;
    end
  end

  // =========================================================================
  // Early record request, clk_lc
  // =========================================================================

  logic early_request_sync;
  logic early_pending;
  logic start_early;

  bbrx_sync u_request_sync (
    .clk      (clk_lc),
    .rst_n    (rst_read_n),
    .clear    (family_clear),
    .data_in  (early_request),
    .data_out (early_request_sync)
  );

  assign early_pending = early_request_sync & ~early_acknowledge;

  always_ff @(posedge clk_lc or negedge rst_read_n) begin
    if (!rst_read_n) begin
      early_acknowledge <= 1'b0;
    end else if (family_clear || !early_request_sync) begin
      early_acknowledge <= 1'b0;
    end else if (start_early) begin
      early_acknowledge <= 1'b1;
    end
  end

  // =========================================================================
  // Record sequence
  // =========================================================================
  // Between records an early record goes first. Its header is pushed from
  // the held word, and its timestamp and trailer are copied, so the hold is
  // given back at once. The AGE word waits until the header has left the
  // port, because the age is taken at that edge.

  typedef enum logic [2:0] {
    IDLE,
    EARLY_TIMESTAMP,
    BUFFER_TIMESTAMP,
    AGE,
    BODY,
    EARLY_TRAILER
  } state_t;

  state_t      state;
  logic        early_record;
  logic [31:0] record_timestamp;
  logic [31:0] record_trailer;
  logic        space;
  logic        start_buffer;
  logic        take;
  logic        push;
  logic [31:0] push_data;
  logic        push_last;
  logic        age_ready;
  logic [31:0] age_word;

  assign start_early  = state == IDLE && early_pending && space;
  assign start_buffer = state == IDLE && !early_pending && buffer_valid && space;

  always_comb begin
    buffer_ready = 1'b0;
    case (state)
      IDLE:             buffer_ready = start_buffer;
      BUFFER_TIMESTAMP: buffer_ready = space;
      BODY:             buffer_ready = space;
      default:          buffer_ready = 1'b0;
    endcase
  end

  assign take = buffer_valid & buffer_ready;

  always_comb begin
    push      = 1'b0;
    push_data = buffer_data;
    push_last = 1'b0;
    case (state)
      IDLE: begin
        push      = start_early | start_buffer;
        push_data = start_early ? early_header : buffer_data;
      end
      EARLY_TIMESTAMP: begin
        push      = space;
        push_data = record_timestamp;
      end
      BUFFER_TIMESTAMP: begin
        push = take;
      end
      AGE: begin
        push      = space & age_ready;
        push_data = age_word;
      end
      BODY: begin
        push      = take;
        push_last = buffer_last;
      end
      default: begin
        push      = space;
        push_data = record_trailer;
        push_last = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk_lc or negedge rst_read_n) begin
    if (!rst_read_n) begin
      state        <= IDLE;
      early_record <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_early) begin
            early_record <= 1'b1;
            state        <= EARLY_TIMESTAMP;
          end else if (start_buffer) begin
            early_record <= 1'b0;
            state        <= BUFFER_TIMESTAMP;
          end
        end
        EARLY_TIMESTAMP: begin
          if (push) begin
            state <= AGE;
          end
        end
        BUFFER_TIMESTAMP: begin
          if (push) begin
            state <= AGE;
          end
        end
        AGE: begin
          if (push) begin
            state <= early_record ? EARLY_TRAILER : BODY;
          end
        end
        BODY: begin
          if (push && buffer_last) begin
            state <= IDLE;
          end
        end
        default: begin
          if (push) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_lc) begin
    if (start_early) begin
      record_timestamp <= early_timestamp;
      record_trailer   <= early_trailer;
    end else if (state == BUFFER_TIMESTAMP && take) begin
      record_timestamp <= buffer_data;
    end
  end

  // =========================================================================
  // Age at the header's departure
  // =========================================================================
  // AGE_OFFSET covers the delay of the time through its synchronizer and
  // register, half a sample of rounding, and the merge's one cycle from
  // taking a header to presenting it on lc_out (5 units). It also adds 22
  // units, because AGE starts where a count of lane sample periods from the
  // family reset's release would take the timestamp's value, and the sample
  // count starts only with the first sample, 58 to 65 clk_rf cycles after
  // the release. The pop is registered first, so that pay_ready reaches
  // only the queue and this one flop.
  // The sample time restarts at a family reset, so a record under way
  // while the family clear is seen carries an AGE of all ones.

  logic        pop;
  logic        popped;
  logic        popped_last;
  logic        at_record_start;
  logic        header_taken;
  logic [31:0] header_time;
  logic        stale;
  logic [31:0] age_samples;
  logic [33:0] age_units;

  assign pop = pay_valid & pay_ready;

  always_ff @(posedge clk_lc or negedge rst_read_n) begin
    if (!rst_read_n) begin
      popped      <= 1'b0;
      popped_last <= 1'b0;
    end else begin
      popped      <= pop;
      popped_last <= pay_last;
    end
  end

  always_ff @(posedge clk_lc or negedge rst_read_n) begin
    if (!rst_read_n) begin
      at_record_start <= 1'b1;
      header_taken    <= 1'b0;
      header_time     <= '0;
      stale           <= 1'b0;
      age_ready       <= 1'b0;
      age_word        <= '0;
    end else begin
      if (family_clear) begin
        stale <= 1'b1;
      end else if (start_early || start_buffer) begin
        stale <= 1'b0;
      end
      if (popped) begin
        at_record_start <= popped_last;
      end
      if (start_early || start_buffer) begin
        header_taken <= 1'b0;
      end else if (popped && at_record_start) begin
        header_taken <= 1'b1;
        header_time  <= time_now;
      end
      age_ready <= state == AGE && header_taken;
      age_word  <= (stale || age_units[33:32] != 2'b00) ? '1 : age_units[31:0];
    end
  end

  assign age_samples = header_time - record_timestamp;
  assign age_units   = {1'b0, age_samples, 1'b0} + {2'b00, age_samples} + {2'b00, AGE_OFFSET};

  // =========================================================================
  // Port queue
  // =========================================================================

  // Two slots keep the port at the merge's rate of one word in two cycles,
  // and keep few words past the buffers, which a family reset cannot cut.
  bbrx_pay_output #(
    .DEPTH (2)
  ) u_queue (
    .clk       (clk_lc),
    .rst_n     (rst_read_n),
    .reserve   (push),
    .space     (space),
    .push      (push),
    .push_data (push_data),
    .push_last (push_last),
    .pay_valid (pay_valid),
    .pay_ready (pay_ready),
    .pay_data  (pay_data),
    .pay_last  (pay_last)
  );

endmodule
