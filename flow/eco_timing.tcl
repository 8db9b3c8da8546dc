# ---------------------------------------------------------------------------
# eco_timing.tcl : slack and design rules at one corner
# ---------------------------------------------------------------------------
# One corner and one mode per session, as sign-off times them, so that a
# divided clock never takes another corner's latency.

set platform $::env(PLATFORM_DIR)
set corner   $::env(ECO_CORNER)

# ===========================================================================
# Libraries of this corner
# ===========================================================================

set cell_lib [dict get {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
} $corner]
read_liberty $platform/lib/$cell_lib
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}

# ===========================================================================
# Routed design
# ===========================================================================

read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
if {$::env(ECO_EXTRA_SDC) ne ""} {
  read_sdc $::env(ECO_EXTRA_SDC)
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(ECO_SPEF)

# ===========================================================================
# Figures
# ===========================================================================

proc endpoint_slacks {delay} {
  set worst 1e9
  set failing 0
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
    set slack [expr {[$path slack] * 1e9}]
    if {$slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $failing $total]
}

set report [open $::env(ECO_TIMING_OUT) w]
lassign [endpoint_slacks max] worst failing total
puts $report [format "setup_worst_ns %.4f" $worst]
puts $report "setup_failing $failing"
puts $report [format "setup_tns_ns %.4f" $total]
lassign [endpoint_slacks min] worst failing total
puts $report [format "hold_worst_ns %.4f" $worst]
puts $report "hold_failing $failing"
puts $report [format "hold_tns_ns %.4f" $total]
puts $report "slew_violations [sta::max_slew_violation_count]"
puts $report "capacitance_violations [sta::max_capacitance_violation_count]"
puts $report [format "capacitance_slack_ratio %.4f" [sta::max_capacitance_check_slack_limit]]
puts $report "fanout_violations [sta::max_fanout_violation_count]"
close $report

report_checks -path_delay max -group_path_count 3 -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3
