# ---------------------------------------------------------------------------
# bbrx_lane.shift.eco.sdc : lane clock port skew for the ECO's shift pass
# ---------------------------------------------------------------------------

# The top delivers scan_clk to a lane's clk_lc pin from 0.11 ns before to
# 0.15 ns after its clk_lane pin (slow corner). The ECO's shift pass and its
# measurements add this to the lane's shift SDC, giving clk_lc an early and
# a late latency 0.2 ns either side of clk_lane's, so that paths between the
# two trees, which shift does not use but a capture cycle does, keep that
# much hold margin. Sign-off reads the shift SDC alone.
set_clock_latency -source -early 1.0 -clock scan_clk [get_ports clk_lc]
set_clock_latency -source -late  1.4 -clock scan_clk [get_ports clk_lc]
