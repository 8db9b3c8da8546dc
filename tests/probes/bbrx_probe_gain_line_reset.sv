// ---------------------------------------------------------------------------
// bbrx_probe_gain_line_reset.sv : shadow gain line without its reset
// ---------------------------------------------------------------------------
module bbrx_probe_gain_line_reset #(
  parameter int CENTRE_TAP = 18
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sample_valid,
  input  logic [5:0] sample_gain,
  input  logic       filter_phase,
  input  logic       filtered_valid,
  input  logic [5:0] filtered_gain,
  input  logic       sync_found
);

  // Mutant line, never reset
  // It starts at all ones, as the runs of the sign-off's mutant check start
  // their registers, and keeps its codes through every reset.
  logic [5:0] shadow_line [CENTRE_TAP];
  logic [5:0] shadow_filtered;

  initial begin
    for (int tap = 0; tap < CENTRE_TAP; tap++) begin
      shadow_line[tap] = 6'd63;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      shadow_line[0] <= sample_gain;
      for (int tap = 1; tap < CENTRE_TAP; tap++) begin
        shadow_line[tap] <= shadow_line[tap-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_filtered <= 6'd32;
    end else if (sample_valid & filter_phase) begin
      shadow_filtered <= shadow_line[CENTRE_TAP-1];
    end
  end

  // Filter outputs counted from each release
  int resets = 0;
  int outputs = 0;
  int outputs_different = 0;
  int since_release = 0;
  int largest_index_different = 0;
  int fewest_outputs_to_detection = -1;
  bit released = 1'b0;
  bit detected = 1'b0;

  always @(posedge rst_n) begin
    resets++;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_release <= 0;
      detected      <= 1'b0;
    end else begin
      released <= 1'b1;
      if (released && filtered_valid) begin
        outputs++;
        since_release <= since_release + 1;
        if (shadow_filtered != filtered_gain) begin
          outputs_different++;
          if (since_release + 1 > largest_index_different) begin
            largest_index_different = since_release + 1;
          end
        end
      end
      if (released && sync_found && !detected) begin
        detected <= 1'b1;
        if (fewest_outputs_to_detection < 0 || since_release < fewest_outputs_to_detection) begin
          fewest_outputs_to_detection = since_release;
        end
      end
    end
  end

  final begin
    $display("PROBE g32 resets %0d", resets);
    $display("PROBE g32 filter_outputs %0d", outputs);
    $display("PROBE g32 filter_outputs_different %0d", outputs_different);
    $display("PROBE g32 largest_index_different %0d", largest_index_different);
    $display("PROBE g32 fewest_outputs_to_detection %0d", fewest_outputs_to_detection);
  end

endmodule
