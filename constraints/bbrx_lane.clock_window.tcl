# ---------------------------------------------------------------------------
# bbrx_lane.clock_window.tcl : lane clock pin window in shift
# ---------------------------------------------------------------------------
# In shift the top drives scan_clk into both clock pins of every lane. The
# lane is closed for scan_clk reaching its clk_lc pin up to this many ns
# before or after its clk_lane pin, at either corner. The top's tree balances
# each lane's registers, not its pins, and delivers clk_lc early by the
# difference of the lane's two trees (BBRX Clock Tree Figures, section 3.2).
set clk_lc_window 0.35
