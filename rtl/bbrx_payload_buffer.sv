// ---------------------------------------------------------------------------
// bbrx_payload_buffer.sv : ping-pong payload buffers across clk_lc
// ---------------------------------------------------------------------------
module bbrx_payload_buffer (
  // write side, from the decoder
  input  logic        clk_lane,
  input  logic        rst_write_n,
  input  logic        link_clear,
  input  logic        dec_start,
  input  logic        dec_word_valid,
  input  logic [31:0] dec_word,
  input  logic        dec_done,
  input  logic [31:0] dec_header,
  input  logic [31:0] dec_timestamp,
  input  logic [31:0] dec_status,
  output logic        claimed,

  // read side
  input  logic        clk_lc,
  input  logic        rst_read_n,
  input  logic        family_clear,
  output logic        pay_valid,
  input  logic        pay_ready,
  output logic [31:0] pay_data,
  output logic        pay_last
);

  localparam logic [1:0]  KIND_HEADER    = 2'd0;
  localparam logic [1:0]  KIND_TIMESTAMP = 2'd1;
  localparam logic [1:0]  KIND_PAYLOAD   = 2'd2;
  localparam logic [1:0]  KIND_TRAILER   = 2'd3;
  localparam int          OVERRUN_BIT    = 29;
  localparam logic [31:0] CUT_BIT        = 32'h0800_0000;

  // =========================================================================
  // Write side ownership
  // =========================================================================
  // Each buffer has a level on either side. The write side raises full when
  // it hands the buffer over and drops it once it sees taken. The read side
  // raises taken when it starts the packet and drops it once the trailer
  // has left and full has fallen. A buffer is free to the write side while
  // both are low.

  logic [1:0] full;
  logic [1:0] taken;
  logic [1:0] taken_sync;
  logic [1:0] free;
  logic       write_pointer;
  logic       writing;
  logic [8:0] write_count;
  logic       overrun;
  logic       claim_ok;
  logic       write_enable;
  logic       finish;

  // No reset: the read side's ownership must be known to the write side
  // from the first cycle after its own reset, and it does not change with
  // that reset.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_taken_sync
    bbrx_sync u_taken_sync (
      .clk      (clk_lane),
      .rst_n    (1'b1),
      .clear    (1'b0),
      .data_in  (taken[buffer]),
      .data_out (taken_sync[buffer])
    );
  end

  assign free         = ~full & ~taken_sync;
  assign claim_ok     = free[write_pointer] | free[~write_pointer];
  assign write_enable = writing & dec_word_valid & ~write_count[8];
  assign finish       = writing & dec_done;
  assign claimed      = writing;

  // The next buffer in turn is claimed if it is free, else the other one.
  // The other one can be the only free buffer only after a family reset,
  // while the read side still holds the buffer that it was reading. A start
  // while a packet is open restarts it in the same buffer.
  always_ff @(posedge clk_lane or negedge rst_write_n) begin
    if (!rst_write_n) begin
      full          <= '0;
      write_pointer <= 1'b0;
      writing       <= 1'b0;
      write_count   <= '0;
      overrun       <= 1'b0;
    end else if (link_clear) begin
      full          <= '0;
      write_pointer <= 1'b0;
      writing       <= 1'b0;
      write_count   <= '0;
      overrun       <= 1'b0;
    end else begin
      full <= full & ~taken_sync;
      if (dec_start) begin
        writing     <= claim_ok;
        write_count <= '0;
        if (!free[write_pointer] && free[~write_pointer]) begin
          write_pointer <= ~write_pointer;
        end
        if (!claim_ok) begin
          overrun <= 1'b1;
        end
      end else if (finish) begin
        writing             <= 1'b0;
        full[write_pointer] <= 1'b1;
        write_pointer       <= ~write_pointer;
        overrun             <= 1'b0;
      end else if (write_enable) begin
        write_count <= write_count + 1'b1;
      end
    end
  end

  // =========================================================================
  // Header, timestamp and status beside each buffer
  // =========================================================================
  // Written on clk_lane into a claimed buffer only, read on clk_lc once the
  // buffer is taken. No reset.

  logic [29:0] header    [2];
  logic [31:0] timestamp [2];
  logic [31:0] status    [2];

  always_ff @(posedge clk_lane) begin
    if (finish) begin
      header[write_pointer]    <= dec_header[29:0];
      timestamp[write_pointer] <= dec_timestamp;
      status[write_pointer]    <= dec_status | (32'(overrun) << OVERRUN_BIT);
    end
  end

  // =========================================================================
  // Payload RAMs
  // =========================================================================

  logic [7:0]  read_address;
  logic [1:0]  read_enable;
  logic [31:0] ram_data [2];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_ram
    bbrx_sram_payload u_ram (
      .write_clk     (clk_lane),
      .write_enable  (write_enable && write_pointer == buffer),
      .write_address (write_count[7:0]),
      .write_data    (dec_word),
      .read_clk      (clk_lc),
      .read_enable   (read_enable[buffer]),
      .read_address  (read_address),
      .read_data     (ram_data[buffer])
    );
  end

  // =========================================================================
  // Read side ownership
  // =========================================================================
  // Only the read side's own reset clears taken, so a buffer being read
  // stays owned through a family reset until its trailer has left.

  logic [1:0] full_sync;
  logic [1:0] waiting;
  logic [1:0] sent;
  logic       read_pointer;
  logic       start_buffer;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_full_sync
    bbrx_sync u_full_sync (
      .clk      (clk_lc),
      .rst_n    (rst_read_n),
      .clear    (1'b0),
      .data_in  (full[buffer]),
      .data_out (full_sync[buffer])
    );
  end

  assign waiting      = full_sync & ~taken;
  assign start_buffer = waiting[read_pointer] ? read_pointer : ~read_pointer;

  // =========================================================================
  // Word sequence
  // =========================================================================
  // Header, timestamp, payload words and trailer are launched one per cycle
  // while the output queue has room. A packet that a family reset meets is
  // finished from its own buffer and marked CUT.

  logic       busy;
  logic       start;
  logic [1:0] phase;
  logic       buffer_read;
  logic [8:0] words_left;
  logic       cut;
  logic       space;
  logic       launch;
  logic [8:0] length_words;
  logic       push;
  logic       push_last;
  logic       stage2_buffer;

  assign start        = ~busy & (|waiting);
  assign launch       = busy & space;
  assign length_words = 9'((12'(header[start_buffer][10:0]) + 12'd3) >> 2);

  always_ff @(posedge clk_lc or negedge rst_read_n) begin
    if (!rst_read_n) begin
      busy         <= 1'b0;
      phase        <= KIND_HEADER;
      buffer_read  <= 1'b0;
      words_left   <= '0;
      read_address <= '0;
    end else if (start) begin
      busy         <= 1'b1;
      phase        <= KIND_HEADER;
      buffer_read  <= start_buffer;
      words_left   <= length_words;
      read_address <= '0;
    end else if (launch) begin
      case (phase)
        KIND_HEADER: begin
          phase <= KIND_TIMESTAMP;
        end
        KIND_TIMESTAMP: begin
          phase <= (words_left == '0) ? KIND_TRAILER : KIND_PAYLOAD;
        end
        KIND_PAYLOAD: begin
          words_left   <= words_left - 1'b1;
          read_address <= read_address + 1'b1;
          if (words_left == 9'd1) begin
            phase <= KIND_TRAILER;
          end
        end
        default: begin
          busy <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk_lc or negedge rst_read_n) begin
    if (!rst_read_n) begin
      cut <= 1'b0;
    end else if (start) begin
      cut <= 1'b0;
    end else if (busy && family_clear) begin
      cut <= 1'b1;
    end
  end

  always_ff @(posedge clk_lc or negedge rst_read_n) begin
    if (!rst_read_n) begin
      taken        <= '0;
      sent         <= '0;
      read_pointer <= 1'b0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (taken[buffer] && sent[buffer] && !full_sync[buffer]) begin
          taken[buffer] <= 1'b0;
          sent[buffer]  <= 1'b0;
        end
      end
      if (start) begin
        taken[start_buffer] <= 1'b1;
        read_pointer        <= ~start_buffer;
      end
      if (push && push_last) begin
        sent[stage2_buffer] <= 1'b1;
      end
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_read_enable
    assign read_enable[buffer] = launch & (phase == KIND_PAYLOAD) & (buffer_read == buffer);
  end

  // =========================================================================
  // Read pipeline
  // =========================================================================
  // Stage 1 is the RAM access, stage 2 the read data register at the RAM.
  // Every word passes both stages, so the words stay in order.

  logic        stage1_valid;
  logic [1:0]  stage1_kind;
  logic        stage1_buffer;
  logic        stage1_cut;
  logic        stage2_valid;
  logic [1:0]  stage2_kind;
  logic        stage2_cut;
  logic [31:0] read_word;

  always_ff @(posedge clk_lc or negedge rst_read_n) begin
    if (!rst_read_n) begin
      stage1_valid  <= 1'b0;
      stage1_kind   <= KIND_HEADER;
      stage1_buffer <= 1'b0;
      stage1_cut    <= 1'b0;
      stage2_valid  <= 1'b0;
      stage2_kind   <= KIND_HEADER;
      stage2_buffer <= 1'b0;
      stage2_cut    <= 1'b0;
    end else begin
      stage1_valid  <= launch;
      stage1_kind   <= phase;
      stage1_buffer <= buffer_read;
      stage1_cut    <= cut;
      stage2_valid  <= stage1_valid;
      stage2_kind   <= stage1_kind;
      stage2_buffer <= stage1_buffer;
      stage2_cut    <= stage1_cut;
    end
  end

  always_ff @(posedge clk_lc) begin
    if (stage1_valid && stage1_kind == KIND_PAYLOAD) begin
      read_word <= ram_data[stage1_buffer];
    end
  end

  // =========================================================================
  // Queue input
  // =========================================================================

  logic [31:0] push_data;

  assign push      = stage2_valid;
  assign push_last = stage2_kind == KIND_TRAILER;

  always_comb begin
    case (stage2_kind)
      KIND_HEADER:    push_data = {2'b00, header[stage2_buffer]};
      KIND_TIMESTAMP: push_data = timestamp[stage2_buffer];
      KIND_PAYLOAD:   push_data = read_word;
      default:        push_data = status[stage2_buffer] | (stage2_cut ? CUT_BIT : '0);
    endcase
  end

  bbrx_pay_output u_output (
    .clk       (clk_lc),
    .rst_n     (rst_read_n),
    .reserve   (launch),
    .space     (space),
    .push      (push),
    .push_data (push_data),
    .push_last (push_last),
    .pay_valid (pay_valid),
    .pay_ready (pay_ready),
    .pay_data  (pay_data),
    .pay_last  (pay_last)
  );

  // =========================================================================
  // Assertions
  // =========================================================================

  // At most 256 words a packet, so the write address never wraps
  property words_fit;
    @(posedge clk_lane) disable iff (!rst_write_n)
      writing && dec_word_valid |-> !write_count[8];
  endproperty
  assert property (words_fit) else $error("payload write past word 255");

  // The stated length fits the buffer
  property length_fits;
    @(posedge clk_lane) disable iff (!rst_write_n)
      finish |-> dec_header[10:0] <= 11'd1024;
  endproperty
  assert property (length_fits) else $error("payload length over 1024 bytes");

  property start_apart;
    @(posedge clk_lane) disable iff (!rst_write_n)
      !(dec_start && dec_done);
  endproperty
  assert property (start_apart) else $error("dec_start with dec_done");

endmodule
