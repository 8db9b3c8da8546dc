# ---------------------------------------------------------------------------
# gate_placement.tcl : bank clock gates by their registers, cloned
# ---------------------------------------------------------------------------
# Sourced after global placement, ahead of the scan stitch, so that each
# clone's registers form a branch of their own for the chains' lockups.

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# A bank whose registers span more than this (bounding box, half perimeter)
# is split along its longer side into parts of equal count, one gate each.
set gate_spread_um [expr {[info exists ::env(GATE_SPREAD_UM)] ? $::env(GATE_SPREAD_UM) : 600.0}]
set gate_parts_max 4

proc is_clock_gate {inst} {
  string match sg13g2_slgcp_* [[$inst getMaster] getName]
}

# Registers and gates that a gate's output clocks, and whether it drives a
# hardened block (a lane gate at the top, which the floorplan placed).
proc gate_loads {inst} {
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lappend loads $iterm
  }
  return $loads
}

proc drives_block {inst} {
  foreach load [gate_loads $inst] {
    if {[[$load getInst] isBlock]} {
      return 1
    }
  }
  return 0
}

proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

proc span_of {iterms} {
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
       [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# ===========================================================================
# Gates, innermost first
# ===========================================================================
# A gate behind another gate is one of the outer gate's loads, so it is
# placed first and the outer gate then goes to the centre of its loads.

proc gate_depth {inst} {
  set depth 0
  foreach load [gate_loads $inst] {
    if {[is_clock_gate [$load getInst]]} {
      set depth [expr {max($depth, [gate_depth [$load getInst]] + 1)}]
    }
  }
  return $depth
}

set gates {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} continue
  if {[$inst getPlacementStatus] eq "FIRM" || [drives_block $inst]} continue
  if {[llength [gate_loads $inst]] == 0} continue
  lappend gates [list [gate_depth $inst] [$inst getName]]
}
set gates [lmap pair [lsort -integer -index 0 [lsort -index 1 $gates]] {lindex $pair 1}]

# ===========================================================================
# Split and place
# ===========================================================================

set clones 0
foreach name $gates {
  set gate [$block findInst $name]
  set loads [gate_loads $gate]
  lassign [span_of $loads] span_x span_y
  set spread_um [expr {($span_x + $span_y) / double($dbu)}]
  set parts [expr {min($gate_parts_max, max(1, int(ceil($spread_um / $gate_spread_um))))}]
  if {[llength $loads] < 16 * $parts} {
    set parts 1
  }

  # Equal counts along the longer side of the bank
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set keyed [lmap iterm $loads {list [lindex [[$iterm getInst] getLocation] $axis] [[$iterm getInst] getName] $iterm}]
  set ordered [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $entry 2}]
  set size [expr {int(ceil([llength $ordered] / double($parts)))}]

  for {set part 0} {$part < $parts} {incr part} {
    set group [lrange $ordered [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    if {$part == 0} {
      set cell $gate
    } else {
      set cell [odb::dbInst_create $block [$gate getMaster] "${name}_part$part"]
      foreach pin {CLK GATE SCE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "${name}_part${part}_gclk"]
      $net setSigType CLOCK
      [$cell findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    lassign [centre_of $group] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  utl::info FLW 9040 "gate placement: $name over [llength $loads] loads, [format %.0f $spread_um] um, in $parts part(s)"
}
utl::info FLW 9041 "gate placement: [llength $gates] gates placed, $clones clones"
