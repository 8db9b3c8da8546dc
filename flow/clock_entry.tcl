# ---------------------------------------------------------------------------
# clock_entry.tcl : clock muxes and divider placed before the tree
# ---------------------------------------------------------------------------
# The placer pulls each clock mux towards the middle of its loads, which put
# the clk_rf mux 2.5 mm west of its pin and made the tree carry the root
# across the die before the mux. Each mux is moved next to its clock pin and
# the clk_adc gate to the middle of its registers, then legalized, so that
# the tree starts where the plan puts the root.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ===========================================================================
# Helpers
# ===========================================================================

proc row_site {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} continue
    if {$x < [$box xMin] || $x >= [$box xMax]} continue
    set pitch [[$row getSite] getWidth]
    return [list [expr {[$box xMin] + (($x - [$box xMin]) / $pitch) * $pitch}] [$box yMin] [$row getOrient]]
  }
  return {}
}

proc move_cell {inst x y} {
  set site [row_site $x $y]
  if {$site eq ""} {
    utl::error FLW 9030 "clock entry: no row at [expr {$x / 1000.0}] [expr {$y / 1000.0}] for [$inst getName]"
  }
  lassign $site row_x row_y orient
  $inst setOrient $orient
  $inst setLocation $row_x $row_y
  $inst setPlacementStatus PLACED
  utl::info FLW 9031 "clock entry: [$inst getName] at [format {%.1f %.1f} [expr {$row_x / 1000.0}] [expr {$row_y / 1000.0}]]"
}

# Follow a port's net through plain buffers to the first other cell.
proc port_load {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set next [[$inst findITerm X] getNet]
        continue
      }
      return $inst
    }
    if {$next eq ""} break
    set net $next
  }
  return ""
}

proc inward_point {port_name depth} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port_name] getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin] + $depth, min([$core xMax] - $depth - 20000, $x))}]
  set y [expr {max([$core yMin] + $depth, min([$core yMax] - $depth, $y))}]
  return [list $x $y]
}

# ===========================================================================
# Clock muxes at their pins
# ===========================================================================

foreach port {clk_rf clk_lc} {
  set mux [port_load $port]
  if {$mux eq "" || ![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
    utl::error FLW 9032 "clock entry: $port reaches no clock mux"
  }
  move_cell $mux {*}[inward_point $port [expr {round(4.0 * $dbu)}]]
}

# ===========================================================================
# clk_adc gate among its registers
# ===========================================================================
# The divider whose output reaches no hardened block is the clk_adc gate.

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set count 0
  set drives_block 0
  foreach load [$net getITerms] {
    if {[[$load getInst] isBlock]} { set drives_block 1 }
    if {[$load getInst] eq $inst} continue
    lassign [[$load getInst] getLocation] load_x load_y
    incr sum_x $load_x
    incr sum_y $load_y
    incr count
  }
  if {$drives_block || $count == 0} continue
  move_cell $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

detailed_placement
