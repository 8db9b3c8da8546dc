# ---------------------------------------------------------------------------
# scan_stitch.tcl : stitch balanced scan chains by location
# ---------------------------------------------------------------------------
# Runs after global placement. Chain k runs from scan_in[k] to scan_out[k],
# and the functional constraints time those ports on tree k of
# SCAN_CHAIN_ROOTS, so the chain starts and ends on that tree.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set ::scan_band_height [expr {30.24 * $dbu}]

# ===========================================================================
# Clock trees
# ===========================================================================

# Trace a clock pin back to its port through buffers, clock gates and the
# functional side of the clock muxes. Returns {port gate}, where gate is the
# nearest clock gate on the way, or "" if there is none.
proc clock_root {iterm} {
  set gate ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" $gate]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gate]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return [list "" $gate]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_slgcp_* -
      sg13g2_lgcp_* {
        if {$gate eq ""} {
          set gate [$inst getName]
        }
        set iterm [$inst findITerm CLK]
      }
      sg13g2_mux2_* {
        set iterm [$inst findITerm A0]
      }
      default {
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
          return [list "" $gate]
        }
      }
    }
  }
  return [list "" $gate]
}

# ===========================================================================
# Flops by branch
# ===========================================================================

set roots $::env(SCAN_CHAIN_ROOTS)
set die [$block getDieArea]
set ::scan_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set ::scan_top_y [$die yMax]
set ::scan_bottom_y [$die yMin]

# Snake down the west side of middle and back up the east side, so that
# each run of flops starts and ends at the north edge, where the scan ports
# are.
proc snake_key {inst middle} {
  set band_height $::scan_band_height
  lassign [$inst getLocation] x y
  if {$x < $middle} {
    set band [expr {int(($::scan_top_y - $y) / $band_height)}]
    set along [expr {$band % 2 ? $middle - $x : $x}]
  } else {
    set west_bands [expr {int(($::scan_top_y - $::scan_bottom_y) / $band_height) + 1}]
    set band [expr {$west_bands + int(($y - $::scan_bottom_y) / $band_height)}]
    set along [expr {$band % 2 ? 2 * $middle - $x : $x}]
  }
  return [expr {double($band) * 1e9 + $along}]
}

set branches [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  lassign [clock_root [$inst findITerm CLK]] root gate
  if {[lsearch -exact $roots $root] < 0} {
    utl::error FLW 9010 "scan: [$inst getName] is clocked from '$root', which has no chain"
  }
  dict lappend branches [list $root $gate] $inst
}

proc snake_order {flops middle} {
  set keyed [lmap inst $flops {list [snake_key $inst $middle] $inst}]
  lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}
}

proc x_of {inst} {
  lindex [$inst getLocation] 0
}

proc segment_size {segment} {
  llength [lindex $segment 3]
}

# A segment is a run of flops of one branch, as {root gate middle flops}.
# Each chain starts with the whole branches of its own tree.
set chain_count [llength $roots]
set ::scan_home [dict create]
set ::scan_lent [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set ::scan_home $chain {}
  dict set ::scan_lent $chain {}
}
dict for {key flops} $branches {
  lassign $key root gate
  dict lappend ::scan_home [lsearch -exact $roots $root] [list $root $gate $::scan_middle_x $flops]
}

proc chain_load {chain} {
  set load 0
  foreach segment [concat [dict get $::scan_home $chain] [dict get $::scan_lent $chain]] {
    incr load [segment_size $segment]
  }
  return $load
}

# ===========================================================================
# Balance
# ===========================================================================

set total 0
dict for {chain segments} $::scan_home {
  incr total [chain_load $chain]
}
set base [expr {$total / $chain_count}]
set target [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set target $chain [expr {$base + ($chain < $total % $chain_count)}]
}

# Lend from the chain furthest over its share to the one furthest under,
# cutting the donor's largest home segment at a vertical line. The lent
# stripe is the side nearer the borrower's own flops, and snakes about its
# own middle.
for {set round 0} {$round < 4 * $chain_count} {incr round} {
  set donor ""
  set borrower ""
  set over 0
  set under 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set excess [expr {[chain_load $chain] - [dict get $target $chain]}]
    if {$excess > $over} {
      set over $excess
      set donor $chain
    }
    if {-$excess > $under} {
      set under [expr {-$excess}]
      set borrower $chain
    }
  }
  if {$donor eq "" || $borrower eq ""} break
  set amount [expr {min($over, $under)}]

  set segments [dict get $::scan_home $donor]
  set sizes [lmap segment $segments {segment_size $segment}]
  set largest [lsearch -exact $sizes [tcl::mathfunc::max {*}$sizes]]
  lassign [lindex $segments $largest] root gate middle flops
  set amount [expr {min($amount, [llength $flops] - 1)}]
  if {$amount <= 0} break

  set borrower_x 0.0
  set borrower_flops 0
  foreach segment [dict get $::scan_home $borrower] {
    foreach inst [lindex $segment 3] {
      set borrower_x [expr {$borrower_x + [x_of $inst]}]
      incr borrower_flops
    }
  }
  set by_x [lmap pair [lsort -integer -index 0 [lmap inst $flops {list [x_of $inst] $inst}]] {lindex $pair 1}]
  set split_x [x_of [lindex $by_x [expr {[llength $by_x] / 2}]]]
  if {$borrower_flops > 0 && $borrower_x / $borrower_flops > $split_x} {
    set stripe [lrange $by_x end-[expr {$amount - 1}] end]
    set kept [lrange $by_x 0 end-$amount]
  } else {
    set stripe [lrange $by_x 0 [expr {$amount - 1}]]
    set kept [lrange $by_x $amount end]
  }
  set stripe_middle [expr {([x_of [lindex $stripe 0]] + [x_of [lindex $stripe end]]) / 2}]
  dict lappend ::scan_lent $borrower [list $root $gate $stripe_middle $stripe]
  dict set ::scan_home $donor [lreplace $segments $largest $largest [list $root $gate $middle $kept]]
  utl::info FLW 9013 "scan: chain $donor lends $amount flops of $root[expr {$gate eq "" ? "" : " behind $gate"}] to chain $borrower"
}

# ===========================================================================
# Stitching
# ===========================================================================

proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]}]
    }
  }
  return 1
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A lockup latch is open while the launching branch's clock is low, so the
# next branch captures the bit half a cycle later whatever its skew.
proc add_lockup {chain count from_inst} {
  lassign [$from_inst getLocation] x y
  set name "scan_lockup_${chain}_${count}"
  set latch [new_cell sg13g2_dllrq_1 $name $x $y]
  set tie [new_cell sg13g2_tiehi ${name}_tie $x $y]
  set tie_net [odb::dbNet_create [ord::get_db_block] ${name}_reset_n]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect [output_net $from_inst Q ${name}_d]
  [$latch findITerm GATE_N] connect [[$from_inst findITerm CLK] getNet]
  return [output_net $latch Q ${name}_q]
}

# Hand the end of a chain to scan_out, in place of the RTL's tie cell.
proc connect_scan_out {port_name net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tied $port_net
    if {$driver ne ""} {
      set tied_inst [$driver getInst]
      $driver disconnect
    }
    set bterm [$block findBTerm $port_name]
    lassign [$bterm getFirstPinLocation] found x y
    set buffer [new_cell sg13g2_buf_2 [string map {[ _ ] ""} $port_name]_buffer $x $y]
    [$buffer findITerm X] connect $port_net
    [$buffer findITerm A] connect $net
  }
  # drop the tie cells that held the port low
  if {$tied ne "NULL" && $tied ne $port_net} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  } elseif {[info exists tied_inst]} {
    odb::dbInst_destroy $tied_inst
  }
}

# Every port meets a buffer before logic; the flow's port buffering ran
# before the chains existed, so scan_in gets its buffer here.
proc connect_scan_in {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set net [[$inst findITerm X] getNet]
      if {$net ne "NULL"} {
        return $net
      }
    }
  }
  set name [string map {[ _ ] ""} $port_name]
  lassign [$bterm getFirstPinLocation] found x y
  set buffer [new_cell sg13g2_buf_2 ${name}_buffer $x $y]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_buffered]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  # repair would take a lone buffer out again
  $buffer setDoNotTouch 1
  return $net
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "chain\tposition\tinstance"
set lockups 0

for {set chain 0} {$chain < $chain_count} {incr chain} {

  # home segments in snake order of their first flop
  set ordered {}
  foreach segment [dict get $::scan_home $chain] {
    lassign $segment root gate middle flops
    set flops [snake_order $flops $middle]
    lappend ordered [list [snake_key [lindex $flops 0] $middle] [list $root $gate $flops]]
  }
  set ordered [lmap pair [lsort -real -index 0 $ordered] {lindex $pair 1}]

  # Both ends on the tree's ungated branch: the scan ports are timed against
  # scan_clk's mean arrival, which a bank gate's branch may lead or trail
  # by its own stage. Its halves open and close the chain.
  set free [lsearch -index 1 -exact $ordered ""]
  if {$free >= 0 && [llength $ordered] > 1} {
    lassign [lindex $ordered $free] root gate flops
    set ordered [lreplace $ordered $free $free]
    set half [expr {[llength $flops] / 2}]
    set ordered [concat [list [list $root "" [lrange $flops 0 [expr {$half - 1}]]]] $ordered \
                        [list [list $root "" [lrange $flops $half end]]]]
  }

  # Lent segments go inside the chain, after its first home segment or
  # between the halves of a lone one, so that both ends stay on the tree
  # whose clock the chain's ports take in functional mode.
  set borrowed [lmap segment [dict get $::scan_lent $chain] {
    lassign $segment root gate middle flops
    list $root $gate [snake_order $flops $middle]
  }]
  if {[llength $borrowed] > 0} {
    if {[llength $ordered] == 1} {
      lassign [lindex $ordered 0] root gate flops
      set half [expr {[llength $flops] / 2}]
      set ordered [list [list $root $gate [lrange $flops 0 [expr {$half - 1}]]] \
                        [list $root $gate [lrange $flops $half end]]]
    }
    set ordered [concat [lrange $ordered 0 0] $borrowed [lrange $ordered 1 end]]
  }

  # End the chain on a flop with a reset, so that scan_out is known from
  # reset on in functional mode; data registers without one power up unknown.
  set last [lindex $ordered end 2]
  for {set index [expr {[llength $last] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $last $index]
    if {[has_reset $inst]} {
      lset ordered end 2 [linsert [lreplace $last $index $index] end $inst]
      break
    }
  }

  set source [connect_scan_in "scan_in\[$chain\]"]
  set previous ""
  set position 0
  set flop_count 0
  set chain_lockups 0
  foreach segment $ordered {
    if {$previous ne ""} {
      incr lockups
      incr chain_lockups
      set source [add_lockup $chain $lockups $previous]
      puts $report "$chain\t$position\tscan_lockup_${chain}_${lockups}"
      incr position
    }
    foreach inst [lindex $segment 2] {
      set scan_input [$inst findITerm SCD]
      $scan_input disconnect
      $scan_input connect $source
      set source [output_net $inst Q "scan_${chain}_${position}_q"]
      puts $report "$chain\t$position\t[$inst getName]"
      set previous $inst
      incr position
      incr flop_count
    }
  }
  connect_scan_out "scan_out\[$chain\]" $source
  utl::info FLW 9011 "scan: chain $chain has $flop_count flops and $chain_lockups lockup latches in [llength $ordered] segments"
}
close $report
utl::info FLW 9012 "scan: $lockups lockup latches"
