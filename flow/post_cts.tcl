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
# trees misses hold. Buffers go on the clk_lc root after its test mux, one
# at a time, while another would bring the gap nearer to 0. A count taken
# from the first buffer's step overshot by 0.107 ns, which made the top's
# clk_lc registers the latest of scan_clk and its flat spread 0.823 ns.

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
  set root_name [[clock_root_net $follower] getName]
  set added 0
  set step $gap
  while {$gap > $step / 2.0 && $added < 12} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $root_name] \
      -buffer_name ${follower}_match -net_name ${follower}_match
    estimate_parasitics -placement
    incr added
    set next [tree_gap $follower $leader]
    set step [expr {$gap - $next}]
    set gap $next
    if {$step <= 0.01} break
  }
  utl::info FLW 9021 "clock trees: $added buffers on $root_name, $follower now [format %.3f $gap] ns before $leader"
}

# ===========================================================================
# Lane clock window
# ===========================================================================
# In shift each lane must see clk_lc within its clock window of clk_lane at
# its pins. The register means above leave the lanes' clk_lc pins up to
# 0.39 ns ahead of their clk_lane pins once extracted at maximum RC, so a
# lane whose lead at the slow corner is over LANE_LEAD_TARGET, a share of
# the window that leaves room for extraction, gets buffers in front of its
# own clk_lc pin. Buffers on the shared root would also delay the top's own
# clk_lc registers. LANE_CLOCK_PINS names the instances and the two pins.

proc pin_arrival {pin} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin arrival_max_$edge]
    if {[string is double -strict $value]} { lappend values $value }
  }
  if {$values eq {}} { utl::error FLW 9024 "no clock arrival at [get_full_name $pin]" }
  return [tcl::mathfunc::min {*}$values]
}

proc pin_lead {name leader follower} {
  expr {[pin_arrival [get_pins $name/$leader]] - [pin_arrival [get_pins $name/$follower]]}
}

if {[info exists ::env(LANE_CLOCK_PINS)] && $::env(LANE_CLOCK_PINS) ne ""} {
  lassign $::env(LANE_CLOCK_PINS) lane_cells lane_leader lane_follower

  # The tree left the clk_lane pins of the two lanes nearest the root about
  # 0.15 ns ahead of the others. In shift their SRAM clock pins were then the
  # earliest of scan_clk, and in function their clk_rf crossings the widest.
  # Each clk_lane pin more than LANE_ALIGN_TARGET ahead of the latest gets
  # buffers in front of it.
  set align $::env(LANE_ALIGN_TARGET)
  set latest [tcl::mathfunc::max {*}[lmap inst [get_cells $lane_cells] {
    pin_arrival [get_pins [get_full_name $inst]/$lane_leader]
  }]]
  foreach inst [get_cells $lane_cells] {
    set name [get_full_name $inst]
    set added 0
    while {$latest - [pin_arrival [get_pins $name/$lane_leader]] > $align && $added < 6} {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name/$lane_leader] \
        -buffer_name ${lane_leader}_align -net_name ${lane_leader}_align
      estimate_parasitics -placement
      incr added
    }
    utl::info FLW 9028 "lane clock pins: $added buffers at $name/$lane_leader, [format %.3f [expr {$latest - [pin_arrival [get_pins $name/$lane_leader]]}]] ns ahead of the latest"
  }

  set target $::env(LANE_LEAD_TARGET)
  foreach inst [get_cells $lane_cells] {
    set name [get_full_name $inst]
    set lead [pin_lead $name $lane_leader $lane_follower]
    set added 0
    while {$lead > $target && $added < 8} {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name/$lane_follower] \
        -buffer_name ${lane_follower}_window -net_name ${lane_follower}_window
      estimate_parasitics -placement
      incr added
      set lead [pin_lead $name $lane_leader $lane_follower]
    }
    if {$lead > $target} {
      utl::error FLW 9026 "lane clock pins: $name lead [format %.3f $lead] ns still over $target after $added buffers"
    }
    utl::info FLW 9027 "lane clock pins: $added buffers at $name/$lane_follower, lead [format %.3f $lead] ns"
  }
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
