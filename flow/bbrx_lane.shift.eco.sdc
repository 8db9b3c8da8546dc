# ---------------------------------------------------------------------------
# bbrx_lane.shift.eco.sdc : lane clock pin window for the ECO's shift pass
# ---------------------------------------------------------------------------
# The lane's shift SDC gives both clock pins one scan_clk latency. The ECO's
# shift pass and its measurements add this file, which gives clk_lc an early
# and a late latency the lane's clock window either side of clk_lane's, so
# that paths between the two trees, which shift does not use but a capture
# cycle does, are repaired for any arrival that the top may deliver.
# Sign-off reads the shift SDC alone.

set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
source [file join $constraints bbrx_lane.clock_window.tcl]

set shift_sdc [open [file join $constraints bbrx_lane.shift.sdc]]
set shift_text [read $shift_sdc]
close $shift_sdc
if {![regexp {set_clock_latency -source ([0-9.]+) \[get_clocks scan_clk\]} $shift_text -> scan_latency]} {
  error "bbrx_lane.shift.eco.sdc: no scan_clk source latency in the lane's shift SDC"
}

set_clock_latency -source -early [expr {$scan_latency - $clk_lc_window}] -clock scan_clk [get_ports clk_lc]
set_clock_latency -source -late  [expr {$scan_latency + $clk_lc_window}] -clock scan_clk [get_ports clk_lc]
