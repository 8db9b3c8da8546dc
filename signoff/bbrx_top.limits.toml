# Receive baseband top with four bbrx_lane instances
kind = "block"
kit = "ihp-sg13g2"
cells = 48000                      # twice the top's own 24,000-cell estimate

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail, each lane takes the other half

[timing]

[[timing.clock]]
name = ["clk_rf"]
modes = ["func"]
period_ns = 7.8125                 # 128 MHz from the radio synthesizer
uncertainty_ns = [0.05, 0.234375]  # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = ["clk_lane"]
modes = ["func"]
period_ns = 15.625                 # clk_rf divided by two
uncertainty_ns = [0.05, 0.46875]

[[timing.clock]]
name = ["clk_adc"]
modes = ["func"]
period_ns = 31.25                  # clk_rf divided by four
uncertainty_ns = [0.05, 0.9375]

[[timing.clock]]
name = ["clk_lc"]
modes = ["func"]
period_ns = 20.833                 # 48 MHz from the link controller, as the SDC writes it
uncertainty_ns = [0.05, 0.625]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0                   # 25 MHz, shift only
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["adc_i*", "adc_q*"]
modes = ["func"]
input_ns = [1.0, 11.0]             # against clk_adc

[[timing.port]]
name = ["rf_gain*"]
modes = ["func"]
output_ns = [0.0, 11.0]            # against clk_adc

[[timing.port]]
name = ["lc_*"]
modes = ["func"]
input_ns = [0.0, 10.4]             # against clk_lc, both streams
output_ns = [0.0, 10.4]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5, as in the lanes
top_supply_layer = "TopMetal2"     # the top's grid over the lanes' TopMetal1

[[goal]]
figure = "bench_rf_cycles_per_lane_sample"
max = 8.0                          # each lane takes one sample per eight clk_rf cycles

[[goal]]
figure = "die_area_um2"
max = 6500000                      # 1.6:1 outline at 64% routed utilization around the four lanes
