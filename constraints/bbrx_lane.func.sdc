# ---------------------------------------------------------------------------
# bbrx_lane.func.sdc : lane partition, functional mode
# ---------------------------------------------------------------------------

# ===========================================================================
# Clocks
# ===========================================================================

# clk_lane, clk_rf divided by two at the top
create_clock -name clk_lane -period 15.625 [get_ports clk_lane]
set_clock_uncertainty -setup 0.46875 [get_clocks clk_lane]
set_clock_uncertainty -hold  0.05    [get_clocks clk_lane]

# clk_lc, link controller
create_clock -name clk_lc -period 20.833 [get_ports clk_lc]
set_clock_uncertainty -setup 0.625 [get_clocks clk_lc]
set_clock_uncertainty -hold  0.05  [get_clocks clk_lc]

# ===========================================================================
# Mode
# ===========================================================================

# Functional mode: scan shift off, dividers and reset synchronizers active
set_case_analysis 0 [get_ports test_mode]
# Functional mode: chains capture, never shift
set_case_analysis 0 [get_ports scan_en]

# ===========================================================================
# Derates and electrical limits
# ===========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# ===========================================================================
# Port drive and load
# ===========================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ===========================================================================
# Sample input, clk_lane
# ===========================================================================
# The crossbar's last stage at the top launches on the clk_rf edge half a
# clk_lane period before the capturing clk_lane edge, so every budget starts
# at 7.8125 ns. The top's share of the remaining path is
#
#   stage-2 register clock to output, slow corner, 5% derate    0.65 ns
#   up to 150 um of route and one buffer to the lane pin        0.35 ns
#   clk_rf to clk_lane alignment at the crossing registers      0.50 ns
#   margin                                                      0.50 ns
#   top share                                                   2.00 ns
#
# so the maximum input delay is 9.8125 ns and the lane keeps 15.625 - 9.8125
# - 0.46875 = 5.34 ns for its port register. The earliest change is 7.8125 ns
# plus a fast clock to output (0.10 ns) less the 0.50 ns alignment, 7.4 ns.

source /opt/signoff/sdc.tcl

set sample_ports [get_ports {smp_i[*] smp_q[*] smp_valid smp_gain[*]}]
set lane_clock [at_mean_arrival clk_lane]
set_input_delay {*}$lane_clock -max 9.8125 $sample_ports
set_input_delay {*}$lane_clock -min 7.4    $sample_ports

# ===========================================================================
# Configuration and payload ports, clk_lc
# ===========================================================================
# Both streams cross the top's strip between the link controller logic at
# the west edge and the lane's north edge, up to about 3 mm. The top's share
# is a register's clock to output (0.7 ns), about 3 mm of buffered route
# (2.3 ns) and the top's own logic at the far end (1.0 ns), 4.0 ns. The lane
# needs about 1.0 ns from pin to port register. The 15.2 ns left of
# 20.833 - 0.625 ns is split evenly, which gives each side's budget as seen
# from the other: 4.0 + 7.6 = 11.6 ns. Hold needs only a fast clock to
# output, 0.3 ns in, 0 ns out.

set lc_clock [at_mean_arrival clk_lc]
set lc_inputs  [get_ports {cfg_valid cfg_addr[*] cfg_data[*] cfg_last pay_ready}]
set lc_outputs [get_ports {cfg_ready pay_valid pay_data[*] pay_last}]
set_input_delay  {*}$lc_clock -max 11.6 $lc_inputs
set_input_delay  {*}$lc_clock -min 0.3  $lc_inputs
set_output_delay {*}$lc_clock -max 11.6 $lc_outputs
set_output_delay {*}$lc_clock -min 0.0  $lc_outputs

# ===========================================================================
# Resets
# ===========================================================================

# Both resets are asynchronous and reach only the lane's own synchronizers.
# Bound the assertion path so that every synchronizer sees it within half a
# clk_lane period, and drop hold, which has no meaning for an async input.
set reset_ports [get_ports {rst_rf_n rst_lc_n}]
set_max_delay 5.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ===========================================================================
# Clock domain crossings
# ===========================================================================

# The configuration commit and the payload buffer handoff cross between
# clk_lane and clk_lc through two-flop synchronizers, with data held stable
# until the handshake completes. Bound each crossing to one clk_lane period
# so that held data settles before the synchronized request, and drop hold,
# which the handshake covers.
set_max_delay 15.625 -ignore_clock_latency -from [get_clocks clk_lc] -to [get_clocks clk_lane]
set_max_delay 15.625 -ignore_clock_latency -from [get_clocks clk_lane] -to [get_clocks clk_lc]
set_false_path -hold -from [get_clocks clk_lc] -to [get_clocks clk_lane]
set_false_path -hold -from [get_clocks clk_lane] -to [get_clocks clk_lc]

# ===========================================================================
# Scan ports
# ===========================================================================
# Functional mode holds scan_en at 0, so no path from scan_in reaches a
# register and scan_out only follows a chain's last flop. Each port still
# gets its chain's clock and 40% of that period each way, the share that
# the shift mode gives the tester.

set_input_delay  {*}$lane_clock -max 6.25 [get_ports {scan_in[0]}]
set_input_delay  {*}$lane_clock -min 1.0  [get_ports {scan_in[0]}]
set_output_delay {*}$lane_clock -max 6.25 [get_ports {scan_out[0]}]
set_output_delay {*}$lane_clock -min 0.0  [get_ports {scan_out[0]}]
set_input_delay  {*}$lc_clock   -max 8.3  [get_ports {scan_in[1]}]
set_input_delay  {*}$lc_clock   -min 1.0  [get_ports {scan_in[1]}]
set_output_delay {*}$lc_clock   -max 8.3  [get_ports {scan_out[1]}]
set_output_delay {*}$lc_clock   -min 0.0  [get_ports {scan_out[1]}]
