# Receive lane partition, placed four times under bbrx_top
kind = "block"
kit = "ihp-sg13g2"
cells = 50000                      # twice the 25,000-cell estimate

[limits]
ir_drop_pct = 1.5                  # half of the 3% per rail, the top takes the other half

[timing]

[[timing.clock]]
name = ["clk_lane"]
modes = ["func"]
period_ns = 15.625                 # 64 MHz, clk_rf divided by two
uncertainty_ns = [0.05, 0.46875]   # hold 50 ps, setup 3% of the period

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

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # the lane's grid

[[goal]]
figure = "die_area_um2"
max = 1370000                      # outline at 62% routed utilization, channel filter at up to 40 taps
