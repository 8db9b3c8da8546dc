# ---------------------------------------------------------------------------
# post_cts.tcl : port budgets on the built tree, tree matching, repair
# ---------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built. The flow's own repair after the tree is
# switched off, and runs here on the re-read constraints instead.

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ===========================================================================
# clk_lc tree matched to the family
# ===========================================================================
# In shift both trees carry scan_clk, so clk_lc must reach its registers as
# late as the family's clock, or every crossing and chain link between the
# trees misses hold. Buffers go on the clk_lc root after its test mux.

# The root is the net behind the port's clock mux, found through the
# buffers and inverters that the tree put between port and mux.
proc clock_root_net {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set port_net $net
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_mux2_* $master]} {
        return [[$inst findITerm X] getNet]
      }
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set next [[$inst getFirstOutput] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  return $port_net
}

proc tree_gap {follower leader} {
  expr {[mean_clock_arrival $leader slow] - [mean_clock_arrival $follower slow]}
}

lassign $::env(CLOCK_MATCH) follower leader
set gap [tree_gap $follower $leader]
utl::info FLW 9020 "clock trees: $follower reaches its registers [format %.3f $gap] ns before $leader"

if {$gap > 0.1} {
  set root [clock_root_net $follower]
  set root_name [$root getName]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $root_name] \
    -buffer_name ${follower}_match -net_name ${follower}_match
  estimate_parasitics -placement
  set step [expr {$gap - [tree_gap $follower $leader]}]
  set count [expr {$step > 0.01 ? int(($gap - $step) / $step) : 0}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $root_name] \
      -buffer_name ${follower}_match -net_name ${follower}_match
  }
  estimate_parasitics -placement
  utl::info FLW 9021 "clock trees: [expr {$count + 1}] buffers on $root_name, $follower now [format %.3f [tree_gap $follower $leader]] ns before $leader"
}

# ===========================================================================
# Lane clock window
# ===========================================================================
# In shift each lane must see clk_lc within its clock window of clk_lane at
# its pins. The register means above leave the lanes' clk_lc pins up to
# 0.39 ns ahead of their clk_lane pins once extracted at maximum RC, so more
# buffers go on the clk_lc root until the largest lead at the slow corner is
# within LANE_LEAD_TARGET, a share of the window that leaves room for
# extraction. LANE_CLOCK_PINS names the instances and the two pins.

proc pin_arrival {pin} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_max_$edge]
    if {[string is double -strict $value]} { lappend values $value }
  }
  if {$values eq {}} { utl::error FLW 9024 "no clock arrival at [get_full_name $pin]" }
  return [tcl::mathfunc::min {*}$values]
}

proc largest_lead {instances leader follower} {
  set lead {}
  foreach inst [get_cells $instances] {
    set name [get_full_name $inst]
    set value [expr {[pin_arrival [get_pins $name/$leader]] - [pin_arrival [get_pins $name/$follower]]}]
    if {$lead eq {} || $value > $lead} { set lead $value }
  }
  return $lead
}

if {[info exists ::env(LANE_CLOCK_PINS)] && $::env(LANE_CLOCK_PINS) ne ""} {
  lassign $::env(LANE_CLOCK_PINS) lane_cells lane_leader lane_follower
  set target $::env(LANE_LEAD_TARGET)
  set lead [largest_lead $lane_cells $lane_leader $lane_follower]
  utl::info FLW 9025 "lane clock pins: $lane_follower leads $lane_leader by up to [format %.3f $lead] ns"
  set root_name [[clock_root_net $follower] getName]
  set added 0
  while {$lead > $target && $added < 12} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $root_name] \
      -buffer_name ${follower}_window -net_name ${follower}_window
    estimate_parasitics -placement
    incr added
    set lead [largest_lead $lane_cells $lane_leader $lane_follower]
  }
  if {$lead > $target} {
    utl::error FLW 9026 "lane clock pins: lead [format %.3f $lead] ns still over $target after $added buffers"
  }
  utl::info FLW 9027 "lane clock pins: $added buffers on $root_name, lead now up to [format %.3f $lead] ns, $follower [format %.3f [tree_gap $follower $leader]] ns before $leader at the registers"
}

# ===========================================================================
# Hold margin at output ports
# ===========================================================================
# The top times each lane through its timing view, and there the mean clock
# arrival that the port budgets count from sat about 0.1 ns earlier than in
# the flat design, which left lc_out_data 0.037 ns short of hold at the fast
# corner flat. OUTPUT_HOLD names a clock, a margin in ns and the outputs whose
# minimum output delay is lowered by that margin for the repair below. The
# flow's later steps keep it through the constraints written after this step.

if {[info exists ::env(OUTPUT_HOLD)] && $::env(OUTPUT_HOLD) ne ""} {
  set hold_ports [lassign $::env(OUTPUT_HOLD) hold_clock hold_margin]
  set_output_delay {*}[at_mean_arrival $hold_clock] -min [expr {-$hold_margin}] [get_ports $hold_ports]
  utl::info FLW 9022 "output hold: [llength [get_ports $hold_ports]] outputs of $hold_clock repaired with $hold_margin ns more hold"
}

# ===========================================================================
# Repair
# ===========================================================================

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
