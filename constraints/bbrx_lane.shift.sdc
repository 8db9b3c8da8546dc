# ---------------------------------------------------------------------------
# bbrx_lane.shift.sdc : lane partition, scan shift mode
# ---------------------------------------------------------------------------

# ===========================================================================
# Clock
# ===========================================================================

# In shift the top drives scan_clk into both clock ports, so one clock is
# created on both. Its source latency is scan_clk's arrival at the lanes'
# clk_lane pins in the routed top at the slow corner (1.15 to 1.17 ns). The
# top may deliver clk_lc earlier or later than clk_lane by up to the lane's
# clock window (bbrx_lane.clock_window.tcl), which the ECO's shift pass
# covers and make clock-window checks on the built layouts.
create_clock -name scan_clk -period 40.0 [get_ports {clk_lane clk_lc}]
set_clock_latency -source 1.2 [get_clocks scan_clk]
set_clock_uncertainty -setup 1.2  [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# ===========================================================================
# Mode
# ===========================================================================

# Shift mode: reset synchronizers and clock gates are bypassed
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Shift mode: resets are held inactive, so that a chain is never cleared
set_case_analysis 1 [get_ports rst_rf_n]
# Shift mode: resets are held inactive, so that a chain is never cleared
set_case_analysis 1 [get_ports rst_lc_n]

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
# Scan ports
# ===========================================================================
# The tester, or the top's chain ahead of this one, launches scan_in on a
# scan_clk edge and samples scan_out on the next. A 16 ns budget (40% of the
# period) each way leaves the chain's first and last links the remaining
# 22.8 ns after uncertainty. The top wires these ports straight through, so
# its own scan budgets are the same figures.

source /opt/signoff/sdc.tcl

set scan_clock [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_clock -max 16.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_clock -min 1.0  [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0.0  [get_ports {scan_out[*]}]

# ===========================================================================
# Functional ports
# ===========================================================================
# Data ports get the scan budgets too, so that every port register stays
# constrained while the chains shift.

set data_inputs [get_ports {smp_i[*] smp_q[*] smp_valid smp_gain[*] cfg_valid cfg_addr[*] cfg_data[*] cfg_last pay_ready}]
set data_outputs [get_ports {cfg_ready pay_valid pay_data[*] pay_last}]
set_input_delay  {*}$scan_clock -max 16.0 $data_inputs
set_input_delay  {*}$scan_clock -min 1.0  $data_inputs
set_output_delay {*}$scan_clock -max 16.0 $data_outputs
set_output_delay {*}$scan_clock -min 0.0  $data_outputs

# ===========================================================================
# Synchronizer first stages
# ===========================================================================

# A synchronizer's first stage stays off the chains, and in shift its value
# is never used: the stage after it is a scan flop that loads its scan input.
# Hold into the first stage from the other tree is therefore no shift hazard.
set_false_path -hold -to [get_pins -hierarchical {*.stage1$*/D}]
