// ---------------------------------------------------------------------------
// bbrx_output_merge.sv : round robin of lane packets onto lc_out
// ---------------------------------------------------------------------------
module bbrx_output_merge (
  input  logic             clk_lc,
  input  logic             rst_lc_n,

  input  logic [3:0]       pay_valid,
  output logic [3:0]       pay_ready,
  input  logic [3:0][31:0] pay_data,
  input  logic [3:0]       pay_last,

  output logic [31:0]      lc_out_data,
  output logic             lc_out_valid,
  input  logic             lc_out_ready
);

  // =========================================================================
  // Lane input registers
  // =========================================================================
  // One register per lane with a registered ready takes at most one word in
  // two cycles from a lane, far above a lane's packet rate.
  //
  // A header word is taken only when its lane holds the grant and the output
  // register is empty and stays so, so every header reaches lc_out exactly
  // one cycle after it is taken. The lane adds that cycle to AGE itself,
  // and a record never waits for lc_out_ready inside the merge.
  logic [3:0]       held_valid;
  logic [3:0]       held_next;
  logic [3:0][31:0] held_data;
  logic [3:0]       held_last;
  logic [3:0]       take;
  logic [3:0]       release_word;
  logic [3:0]       expect_header;
  logic [3:0]       header_go;
  logic             packet_active;
  logic [1:0]       grant;
  logic             output_free;
  logic             move;

  assign take = pay_valid & pay_ready;

  always_comb begin
    held_next = held_valid;
    held_next = held_next & ~release_word;
    held_next = held_next | take;
  end

  always_comb begin
    header_go        = 4'b0000;
    header_go[grant] = packet_active & ~held_valid[grant] & output_free & ~move;
  end

  always_ff @(posedge clk_lc or negedge rst_lc_n) begin
    if (!rst_lc_n) begin
      held_valid    <= 4'b0000;
      pay_ready     <= 4'b0000;
      expect_header <= 4'b1111;
    end else begin
      held_valid <= held_next;
      pay_ready  <= ~held_next & (~expect_header | (header_go & ~take));
      for (int lane = 0; lane < 4; lane++) begin
        if (take[lane]) begin
          expect_header[lane] <= pay_last[lane];
        end
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : gen_input
    always_ff @(posedge clk_lc) begin
      if (take[lane]) begin
        held_data[lane] <= pay_data[lane];
        held_last[lane] <= pay_last[lane];
      end
    end
  end

  // =========================================================================
  // Arbiter
  // =========================================================================
  // The grant is held from a packet's header to its trailer, and the next
  // search starts at the lane after the last one served. A lane competes
  // with the header word waiting at its port.
  logic       header_next;
  logic [1:0] pick;
  logic       pick_found;
  logic [1:0] candidate;
  logic [3:0] offer;

  assign offer = pay_valid & expect_header & ~held_valid;

  always_comb begin
    pick       = grant;
    pick_found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      candidate = grant + 2'(step);
      if (!pick_found && offer[candidate]) begin
        pick       = candidate;
        pick_found = 1'b1;
      end
    end
  end

  assign output_free = ~lc_out_valid | lc_out_ready;
  assign move        = packet_active & held_valid[grant] & output_free;

  always_comb begin
    release_word        = 4'b0000;
    release_word[grant] = move;
  end

  always_ff @(posedge clk_lc or negedge rst_lc_n) begin
    if (!rst_lc_n) begin
      packet_active <= 1'b0;
      grant         <= 2'd3;
      header_next   <= 1'b0;
    end else if (!packet_active && pick_found) begin
      packet_active <= 1'b1;
      grant         <= pick;
      header_next   <= 1'b1;
    end else if (move) begin
      header_next <= 1'b0;
      if (held_last[grant]) begin
        packet_active <= 1'b0;
      end
    end
  end

  // =========================================================================
  // Output register
  // =========================================================================

  always_ff @(posedge clk_lc or negedge rst_lc_n) begin
    if (!rst_lc_n) begin
      lc_out_valid <= 1'b0;
    end else if (move) begin
      lc_out_valid <= 1'b1;
    end else if (lc_out_ready) begin
      lc_out_valid <= 1'b0;
    end
  end

  // the lane number goes into LANE, bits 31:30 of the header word
  always_ff @(posedge clk_lc) begin
    if (move && header_next) begin
      lc_out_data <= {grant, held_data[grant][29:0]};
    end else if (move) begin
      lc_out_data <= held_data[grant];
    end
  end

endmodule
