// ---------------------------------------------------------------------------
// bbrx_probe_filtered_gain.sv : shadow filtered gain of mutant 108
// ---------------------------------------------------------------------------
module bbrx_probe_filtered_gain (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [5:0] centre_entry,
  input  logic       filtered_valid,
  input  logic [5:0] filtered_gain,
  input  logic       hold
);

  // Mutant register, loaded in every cycle
  logic [5:0] shadow_filtered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_filtered <= 6'd32;
    end else begin
      shadow_filtered <= centre_entry;
    end
  end

  // Filter outputs whose code differs
  int outputs = 0;
  int different = 0;
  int different_held = 0;
  int largest_step = 0;
  int largest_step_held = 0;
  int step;

  always_ff @(posedge clk) begin
    if (rst_n && filtered_valid) begin
      outputs++;
      if (shadow_filtered != filtered_gain) begin
        step = int'(shadow_filtered) - int'(filtered_gain);
        if (step < 0) begin
          step = -step;
        end
        different++;
        if (step > largest_step) begin
          largest_step = step;
        end
        if (hold) begin
          different_held++;
          if (step > largest_step_held) begin
            largest_step_held = step;
          end
        end
      end
    end
  end

  final begin
    $display("PROBE 108 filter_outputs %0d", outputs);
    $display("PROBE 108 filter_outputs_different %0d", different);
    $display("PROBE 108 different_with_gain_held %0d", different_held);
    $display("PROBE 108 largest_step_with_gain_held %0d", largest_step_held);
    $display("PROBE 108 largest_step %0d", largest_step);
  end

endmodule
