# ---------------------------------------------------------------------------
# clock_entry.tcl : clock muxes and clk_adc gate placed before the tree
# ---------------------------------------------------------------------------
# Both clock muxes stand side by side in the middle of the strip, under the
# scan_clk pin, so that scan_clk reaches them with equal delay and each
# functional clock comes in from its pin on a trunk of its own to the root
# of its tree. They are fixed there because the tree builder otherwise moves
# a gate of the clock network to the middle of its loads. The clk_adc gate
# goes to the middle of its registers.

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

proc move_cell {inst x y status} {
  set site [row_site $x $y]
  if {$site eq ""} {
    utl::error FLW 9030 "clock entry: no row at [expr {$x / 1000.0}] [expr {$y / 1000.0}] for [$inst getName]"
  }
  lassign $site row_x row_y orient
  $inst setOrient $orient
  $inst setLocation $row_x $row_y
  $inst setPlacementStatus $status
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

# ===========================================================================
# Clock muxes under the scan_clk pin
# ===========================================================================
# The muxes go in the row of the lane gates, which the floorplan fixed at
# the lanes' clock pins.

set scan_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set root_x [expr {([$scan_box xMin] + [$scan_box xMax]) / 2}]
set root_y ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  if {[$inst getPlacementStatus] ne "FIRM"} continue
  set root_y [lindex [$inst getLocation] 1]
}
if {$root_y eq ""} {
  utl::error FLW 9033 "clock entry: no lane gate placed by the floorplan"
}

set offset [expr {round(-8.0 * $dbu)}]
foreach port {clk_lc clk_rf} {
  set mux [port_load $port]
  if {$mux eq "" || ![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
    utl::error FLW 9032 "clock entry: $port reaches no clock mux"
  }
  move_cell $mux [expr {$root_x + $offset}] $root_y FIRM
  set offset [expr {round(4.0 * $dbu)}]
}

# ===========================================================================
# scan_clk buffer
# ===========================================================================
# Every switching port needs a buffer, and the placement's port buffering
# skips scan_clk, which the functional constraints hold by case analysis.
# One buffer at the pin drives both muxes, so the two branches stay equal.

set scan_net [[$block findBTerm scan_clk] getNet]
insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$scan_net getName]] \
  -buffer_name scan_clk_root -net_name scan_clk_root
set_dont_touch [get_cells scan_clk_root*]

# ===========================================================================
# Gates among their registers
# ===========================================================================
# Every gate whose output reaches no hardened block (the clk_adc divider and
# the gates of the top's banks) goes to the centre of the registers it
# drives, ahead of the tree.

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
  move_cell $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}] PLACED
}

detailed_placement
