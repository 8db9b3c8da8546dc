// ---------------------------------------------------------------------------
// bbrx_probe_symbol_load.sv : shadow DPSK symbol registers of mutant 101
// ---------------------------------------------------------------------------
module bbrx_probe_symbol_load (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       accept,
  input  logic       in_payload,
  input  logic       coding_dpsk,
  input  logic       symbol_valid,
  input  logic       three_bits,
  input  logic [2:0] symbol_bits,
  input  logic [1:0] symbol_left,
  input  logic [2:0] symbol_shift
);

  // Mutant registers, loaded in any decoder state
  logic       shadow_load;
  logic [1:0] shadow_left;
  logic [2:0] shadow_shift;

  assign shadow_load = symbol_valid && coding_dpsk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_left <= '0;
    end else if (accept) begin
      shadow_left <= '0;
    end else if (shadow_load) begin
      shadow_left <= three_bits ? 2'd3 : 2'd2;
    end else if (shadow_left != 2'd0) begin
      shadow_left <= shadow_left - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (shadow_load) begin
      shadow_shift <= symbol_bits;
    end else if (shadow_left != 2'd0) begin
      shadow_shift <= {shadow_shift[1:0], 1'b0};
    end
  end

  // Symbols and the payload bits that the coded stream takes
  int symbols = 0;
  int loads_outside = 0;
  int payload_bits = 0;
  int bits_different = 0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (shadow_load) begin
        if (in_payload) begin
          symbols++;
        end else begin
          loads_outside++;
        end
      end
      if (in_payload && coding_dpsk) begin
        if (symbol_left != 2'd0) begin
          payload_bits++;
        end
        if ((shadow_left != 2'd0) != (symbol_left != 2'd0)
            || (symbol_left != 2'd0 && shadow_shift[2] != symbol_shift[2])) begin
          bits_different++;
        end
      end
    end
  end

  final begin
    $display("PROBE 101 symbols_in_payload %0d", symbols);
    $display("PROBE 101 symbols_outside_payload %0d", loads_outside);
    $display("PROBE 101 payload_bits %0d", payload_bits);
    $display("PROBE 101 payload_bits_different %0d", bits_different);
  end

endmodule
