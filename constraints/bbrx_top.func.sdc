# ---------------------------------------------------------------------------
# bbrx_top.func.sdc : receive baseband top, functional mode
# ---------------------------------------------------------------------------

# ===========================================================================
# Clock gates
# ===========================================================================
# The dividers are the sg13g2_slgcp_1 cells of the clock and reset unit. The
# one whose instance path names u_adc_gate makes clk_adc, and the four whose
# paths name u_lane_gate make clk_lane, one per lane. The other gates of the
# top gate banks of registers and make no clock of their own.

set divider_cells [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
set adc_gate_pins {}
set lane_gate_pins {}
foreach cell $divider_cells {
  set name [get_full_name $cell]
  if {[string match -nocase *u_clock_reset*u_adc_gate* $name]} {
    lappend adc_gate_pins [get_pins -of_objects $cell -filter "direction == output"]
  } elseif {[string match -nocase *u_clock_reset*u_lane_gate* $name]} {
    lappend lane_gate_pins [get_pins -of_objects $cell -filter "direction == output"]
  }
}
if {[llength $adc_gate_pins] != 1 || [llength $lane_gate_pins] != 4} {
  error "bbrx_top.func.sdc: expected 1 clk_adc and 4 clk_lane gates, found [llength $adc_gate_pins] and [llength $lane_gate_pins]"
}

# ===========================================================================
# Clocks
# ===========================================================================

# clk_rf, radio synthesizer, the root of the synchronous family
create_clock -name clk_rf -period 7.8125 [get_ports clk_rf]
set_clock_uncertainty -setup 0.234375 [get_clocks clk_rf]
set_clock_uncertainty -hold  0.05     [get_clocks clk_rf]

# clk_lane is clk_rf gated open every second cycle, high for half a clk_rf
# period; defined once on all four lane gates
create_generated_clock -name clk_lane -source [get_ports clk_rf] -edges {1 2 5} $lane_gate_pins
set_clock_uncertainty -setup 0.46875 [get_clocks clk_lane]
set_clock_uncertainty -hold  0.05    [get_clocks clk_lane]

# clk_adc is clk_rf gated open every fourth cycle
create_generated_clock -name clk_adc -source [get_ports clk_rf] -edges {1 2 9} $adc_gate_pins
set_clock_uncertainty -setup 0.9375 [get_clocks clk_adc]
set_clock_uncertainty -hold  0.05   [get_clocks clk_adc]

# clk_lc, link controller, asynchronous to the family
create_clock -name clk_lc -period 20.833 [get_ports clk_lc]
set_clock_uncertainty -setup 0.625 [get_clocks clk_lc]
set_clock_uncertainty -hold  0.05  [get_clocks clk_lc]

# ===========================================================================
# Mode
# ===========================================================================

# Functional mode: clock muxes pass clk_rf and clk_lc, dividers and reset
# synchronizers active
set_case_analysis 0 [get_ports test_mode]
# Functional mode: chains capture, never shift
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the tester's shift clock is idle
set_case_analysis 0 [get_ports scan_clk]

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

source /opt/signoff/sdc.tcl

# ===========================================================================
# Radio interface, clk_adc and clk_rf
# ===========================================================================

set adc_clock [at_mean_arrival clk_adc]
set_input_delay  {*}$adc_clock -max 11.0 [get_ports {adc_i[*] adc_q[*]}]
set_input_delay  {*}$adc_clock -min 1.0  [get_ports {adc_i[*] adc_q[*]}]
set_output_delay {*}$adc_clock -max 11.0 [get_ports {rf_gain[*]}]
set_output_delay {*}$adc_clock -min 0.0  [get_ports {rf_gain[*]}]

# The radio launches adc_strobe from the same clk_rf edge as the ADC word and
# it is sampled by clk_rf one period later. It gets the share of the clk_rf
# period that the ADC word has of clk_adc (11.0 of 31.25 ns, 35%), 2.7 ns,
# and the ADC word's 1.0 ns hold.
set rf_clock [at_mean_arrival clk_rf]
set_input_delay {*}$rf_clock -max 2.7 [get_ports adc_strobe]
set_input_delay {*}$rf_clock -min 1.0 [get_ports adc_strobe]

# ===========================================================================
# Link controller streams, clk_lc
# ===========================================================================

set lc_clock [at_mean_arrival clk_lc]
set lc_inputs  [get_ports {lc_in_data[*] lc_in_valid lc_out_ready}]
set lc_outputs [get_ports {lc_in_ready lc_out_data[*] lc_out_valid}]
set_input_delay  {*}$lc_clock -max 10.4 $lc_inputs
set_input_delay  {*}$lc_clock -min 0.0  $lc_inputs
set_output_delay {*}$lc_clock -max 10.4 $lc_outputs
set_output_delay {*}$lc_clock -min 0.0  $lc_outputs

# ===========================================================================
# Resets
# ===========================================================================

# Both resets are asynchronous and go to the top's synchronizers and to every
# lane, which synchronizes them itself. Bound the assertion path across the
# die to one clk_rf period, and drop hold, which has no meaning for an
# asynchronous input.
set reset_ports [get_ports {rst_rf_n rst_lc_n}]
set_max_delay 7.8125 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# The lanes' timing views give their reset pins no check, since each lane
# synchronizes the raw resets itself, so the same bound ends at those pins.
set_max_delay 7.8125 -ignore_clock_latency -to [get_pins {u_lane*/rst_rf_n u_lane*/rst_lc_n}]

# ===========================================================================
# Clock domain crossings
# ===========================================================================

# Configuration commits to the front end and the crossbar cross from clk_lc
# into the family through two-flop synchronizers, with the commit register
# held until acknowledged. Bound each crossing to one clk_rf period so that
# the held data settles before the synchronized request, and drop hold,
# which the handshake covers.
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks clk_lc] -to [get_clocks {clk_rf clk_lane clk_adc}]
set_false_path -hold -from [get_clocks clk_lc] -to [get_clocks {clk_rf clk_lane clk_adc}]

# The acknowledge and the reset of each domain cross back the same way, with
# the same bound and the same reason.
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks {clk_rf clk_lane clk_adc}] -to [get_clocks clk_lc]
set_false_path -hold -from [get_clocks {clk_rf clk_lane clk_adc}] -to [get_clocks clk_lc]

# ===========================================================================
# Scan ports
# ===========================================================================
# Functional mode holds scan_en at 0, so no path from scan_in reaches a
# register and scan_out only follows a chain's last flop. Each port still
# gets its chain's clock and 40% of that period each way, the share that
# the shift mode gives the tester. Bits 1:0 are the top's chains on clk_rf
# and clk_lc, and each lane's pair follows with clk_lane and clk_lc.

set lane_clock [at_mean_arrival clk_lane]
set rf_scan_ports   [get_ports {scan_in[0]}]
set lane_scan_ports [get_ports {scan_in[2] scan_in[4] scan_in[6] scan_in[8]}]
set lc_scan_ports   [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9]}]
set_input_delay {*}$rf_clock   -max 3.1  $rf_scan_ports
set_input_delay {*}$rf_clock   -min 1.0  $rf_scan_ports
set_input_delay {*}$lane_clock -max 6.25 $lane_scan_ports
set_input_delay {*}$lane_clock -min 1.0  $lane_scan_ports
set_input_delay {*}$lc_clock   -max 8.3  $lc_scan_ports
set_input_delay {*}$lc_clock   -min 1.0  $lc_scan_ports

set rf_scan_ports   [get_ports {scan_out[0]}]
set lane_scan_ports [get_ports {scan_out[2] scan_out[4] scan_out[6] scan_out[8]}]
set lc_scan_ports   [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9]}]
set_output_delay {*}$rf_clock   -max 3.1  $rf_scan_ports
set_output_delay {*}$rf_clock   -min 0.0  $rf_scan_ports
set_output_delay {*}$lane_clock -max 6.25 $lane_scan_ports
set_output_delay {*}$lane_clock -min 0.0  $lane_scan_ports
set_output_delay {*}$lc_clock   -max 8.3  $lc_scan_ports
set_output_delay {*}$lc_clock   -min 0.0  $lc_scan_ports
