// ---------------------------------------------------------------------------
// bbrx_probe_gain_line.sv : shadow gain line of mutant 32
// ---------------------------------------------------------------------------
module bbrx_probe_gain_line #(
  parameter int CENTRE_TAP = 18
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sample_valid,
  input  logic [5:0] entry6,
  input  logic [5:0] entry7,
  input  logic       filter_phase,
  input  logic       filtered_valid,
  input  logic [5:0] filtered_gain
);

  // Mutant line from entry 7 on
  // Entry 7's output has bit 3 inverted, so an idle cycle writes it back
  // inverted and entry 8 takes the inverted code at the next sample.
  logic [5:0] shadow_line [7:CENTRE_TAP-1];
  logic [5:0] entry7_out;
  logic [5:0] shadow_filtered;

  assign entry7_out = shadow_line[7] ^ 6'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 7; tap < CENTRE_TAP; tap++) begin
        shadow_line[tap] <= 6'd32;
      end
    end else if (sample_valid) begin
      shadow_line[7] <= entry6;
      shadow_line[8] <= entry7_out;
      for (int tap = 9; tap < CENTRE_TAP; tap++) begin
        shadow_line[tap] <= shadow_line[tap-1];
      end
    end else begin
      shadow_line[7] <= entry7_out;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_filtered <= 6'd32;
    end else if (sample_valid & filter_phase) begin
      shadow_filtered <= shadow_line[CENTRE_TAP-1];
    end
  end

  // Entry 8 loads and filter outputs
  logic first_sample;
  int   resets = 0;
  int   wrong_first = 0;
  int   wrong_later = 0;
  int   wrong_other_code = 0;
  int   outputs = 0;
  int   outputs_different = 0;

  always @(posedge rst_n) begin
    resets++;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_sample <= 1'b1;
    end else begin
      if (sample_valid) begin
        first_sample <= 1'b0;
        if (entry7_out != entry7) begin
          if (first_sample) begin
            wrong_first++;
          end else begin
            wrong_later++;
          end
          if (!(entry7_out == 6'd40 && entry7 == 6'd32)) begin
            wrong_other_code++;
          end
        end
      end
      if (filtered_valid) begin
        outputs++;
        if (shadow_filtered != filtered_gain) begin
          outputs_different++;
        end
      end
    end
  end

  final begin
    $display("PROBE 32 resets %0d", resets);
    $display("PROBE 32 entry8_wrong_first_sample %0d", wrong_first);
    $display("PROBE 32 entry8_wrong_later %0d", wrong_later);
    $display("PROBE 32 entry8_wrong_not_40_for_32 %0d", wrong_other_code);
    $display("PROBE 32 filter_outputs %0d", outputs);
    $display("PROBE 32 filter_outputs_different %0d", outputs_different);
  end

endmodule
