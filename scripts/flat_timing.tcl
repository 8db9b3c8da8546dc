# ---------------------------------------------------------------------------
# flat_timing.tcl : flat clock and slack figures, top and lanes
# ---------------------------------------------------------------------------
# One corner and one mode per run, chosen by FLAT_CORNER (slow, fast) and
# FLAT_MODE (func, shift). FLAT_TOP and FLAT_LANE name the folders of the
# final netlists and SPEF, and FLAT_TOP_SPEF and FLAT_LANE_SPEF, where set,
# name other SPEF of each level. Figures go to FLAT_REPORT as tab-separated
# lines.

set report $::env(FLAT_REPORT)
set ::env(FLAT_SDC_COPY) [file rootname $report].sdc
set ::env(FLAT_CONSTRAINTS) [file normalize [file dirname [info script]]/../constraints]
source [file dirname [info script]]/flat_design.tcl

set out [open $report w]

# ===========================================================================
# Limits (ns)
# ===========================================================================

set insertion_limit 5.1
set skew_limit      0.8
set align_limit     0.5
set misses          0

proc verdict {value limit} {
  if {$value > $limit} {
    incr ::misses
    return miss
  }
  return met
}

# ===========================================================================
# Clock pin arrivals
# ===========================================================================
# Arrivals are read as late (derated) rise arrivals at every edge-triggered
# register clock pin, and the spread of a clock is taken from them rather
# than from report_clock_skew.

proc late_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} { return {} }
  return $value
}

# The master clock clk_rf also reaches every register behind the dividers,
# so a pin counts for clk_rf only where no generated clock reaches it.
# all_registers lists every clock pin of a register that one clock reaches,
# which put the payload SRAMs' clk_lc pins under clk_lane and their clk_lane
# pins under clk_lc. A pin is counted only under the clocks that reach it.
set pins_of [dict create]
set arrival [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set pins_of $name {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    if {$name ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} { continue }
    dict lappend pins_of $name [get_full_name $pin]
    set value [late_arrival $pin]
    if {$value ne {}} {
      dict set arrival [get_full_name [get_cells -of_objects $pin]] $value
    }
  }
}

set generated {}
foreach name [dict keys $pins_of] {
  if {$name in {clk_lane clk_adc}} { lappend generated {*}[dict get $pins_of $name] }
}
set generated [lsort -unique $generated]

foreach name [dict keys $pins_of] {
  set values {}
  set missing 0
  set by_part [dict create]
  foreach pin [dict get $pins_of $name] {
    if {$name eq "clk_rf" && [lsearch -sorted $generated $pin] >= 0} { continue }
    set value [late_arrival [get_pins $pin]]
    if {$value eq {}} { incr missing; continue }
    lappend values $value
    set part [lindex [split $pin /] 0]
    if {![string match u_lane? $part]} { set part top }
    dict lappend by_part $part $value
  }

  # Per lane and the top's own registers, for the clock page
  foreach part [lsort [dict keys $by_part]] {
    set part_values [dict get $by_part $part]
    puts $out [format "part\t%s\t%s\tpins\t%d\tmin\t%.3f\tmax\t%.3f" $name $part [llength $part_values] \
      [tcl::mathfunc::min {*}$part_values] [tcl::mathfunc::max {*}$part_values]]
  }
  if {[llength $values] == 0} {
    puts $out "clock\t$name\tpins\t0\tmissing\t$missing"
    incr misses
    continue
  }
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set spread [expr {$high - $low}]
  if {$missing > 0} { incr misses }
  if {$name in {clk_lc scan_clk}} {
    set insertion_verdict -
  } else {
    set insertion_verdict [verdict $high $insertion_limit]
  }
  puts $out [format "clock\t%s\tpins\t%d\tmissing\t%d\tmin\t%.3f\tmax\t%.3f\tmean\t%.3f\tinsertion\t%s\tspread\t%.3f\tskew\t%s" \
    $name [llength $values] $missing $low $high [expr {$total / [llength $values]}] \
    $insertion_verdict $spread [verdict $spread $skew_limit]]
}

# ===========================================================================
# Crossing alignment
# ===========================================================================
# Every timed path of a crossing gives one launch and capture register pair.
# The figure is the capture clock arrival minus the launch clock arrival.

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc crossing {out name from to launch_patterns capture_patterns} {
  set pairs 0
  set low {}
  set high {}
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    set launch  [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    set capture [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    if {![matches $launch $launch_patterns] || ![matches $capture $capture_patterns]} { continue }
    if {![dict exists $::arrival $launch] || ![dict exists $::arrival $capture]} { continue }
    set difference [expr {[dict get $::arrival $capture] - [dict get $::arrival $launch]}]
    incr pairs
    set low  [expr {$low  eq {} ? $difference : min($low, $difference)}]
    set high [expr {$high eq {} ? $difference : max($high, $difference)}]
  }
  if {$pairs == 0} {
    puts $out "crossing\t$name\tpairs\t0"
    incr ::misses
    return
  }
  set worst [expr {max(abs($low), abs($high))}]
  puts $out [format "crossing\t%s\tpairs\t%d\tmin\t%.3f\tmax\t%.3f\tworst\t%.3f\t%s" \
    $name $pairs $low $high $worst [verdict $worst $::align_limit]]
}

if {$mode eq "func"} {
  crossing $out adc_to_rf clk_adc clk_rf * {u_channelizer.* u_adc_capture.*}
  foreach lane {0 1 2 3} {
    crossing $out rf_to_lane$lane clk_rf clk_lane u_crossbar.* u_lane$lane/*
  }
}

# ===========================================================================
# Worst slack
# ===========================================================================

foreach {check delay} {setup max hold min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  puts $out [format "slack\t%s\t%.3f\t%s" $check $slack [verdict [expr {-$slack}] 0.0]]
}

report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 3

# Chain links inside the lanes, shift mode only
if {$mode eq "shift"} {
  set worst {}
  set endpoints 0
  foreach path [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1] {
    set capture [get_full_name [get_property $path endpoint]]
    if {![string match u_lane* $capture]} { continue }
    incr endpoints
    set slack [get_property $path slack]
    set worst [expr {$worst eq {} ? $slack : min($worst, $slack)}]
  }
  if {$worst eq {}} {
    puts $out "slack\tlane_hold\tnone"
    incr misses
  } else {
    puts $out [format "slack\tlane_hold\t%.3f\tendpoints\t%d\t%s" $worst $endpoints [verdict [expr {-$worst}] 0.0]]
  }
}

puts $out "misses\t$misses"
close $out
if {$misses > 0} {
  puts "flat_timing: $misses figures miss their limits, see $report"
  exit 1
}
