# ---------------------------------------------------------------------------
# lane_antennas.tcl : antenna diodes at the lanes' input pins
# ---------------------------------------------------------------------------
# The lane's abstract gives its input gates to the router's antenna check,
# which then finds the top's long Metal4 wires into them clean, while the
# sign-off deck counts the lane's own wire behind the pin as well (one net
# at 244 against 200). A diode goes beside every signal input of each lane
# before global routing, so the long wire always ends on one.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set clock_pins {clk_lane clk_lc}
set count 0

foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "bbrx_lane"} continue
  set lane_box [$lane getBBox]

  foreach iterm [$lane getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
    if {[lsearch -exact $clock_pins [$mterm getName]] >= 0} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue

    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set diode [odb::dbInst_create $block $diode_master "lane_antenna_$count"]
    $diode setLocation $x [expr {[$lane_box yMax] + 2 * $dbu}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr count
  }
}
utl::info FLW 9040 "lane antennas: $count diodes at lane input pins"

# ===========================================================================
# Legalize and connect
# ===========================================================================

global_connect
detailed_placement
check_placement -verbose
