# ---------------------------------------------------------------------------
# handoff_timing.tcl : timing model, clock arrivals or port slacks
# ---------------------------------------------------------------------------
# One session per corner: with several corners loaded the fast model would
# take the slow corner's clock to output. The top is timed flat, with each
# lane instance read from the lane's own netlist and parasitics.
#
#   HANDOFF_STEP model    Liberty model of the level, from its own SDC
#   HANDOFF_STEP arrival  mean clock arrival at the port registers
#   HANDOFF_STEP ports    worst setup and hold slack at every port

set level    $::env(HANDOFF_LEVEL)
set corner   $::env(HANDOFF_CORNER)
set step     $::env(HANDOFF_STEP)
set report   $::env(HANDOFF_REPORT)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

# ===========================================================================
# Libraries of this corner
# ===========================================================================

set cell_lib [dict get {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  typ  sg13g2_stdcell_typ_1p20V_25C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/$cell_lib
foreach sram {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${sram}_${sram_suffix}.lib
}
foreach model [expr {[info exists ::env(HANDOFF_MODELS)] ? $::env(HANDOFF_MODELS) : {}}] {
  read_liberty $model
}

# ===========================================================================
# Netlists and parasitics
# ===========================================================================

foreach netlist $::env(HANDOFF_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(HANDOFF_LINK)

foreach {path spef} [expr {[info exists ::env(HANDOFF_SPEFS)] ? $::env(HANDOFF_SPEFS) : {}}] {
  if {$path eq "-"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# ===========================================================================
# Constraints
# ===========================================================================

source [file dirname [info script]]/handoff_sdc_copy.tcl
set ::clock_tree_built 1
set work $::env(HANDOFF_WORK)
file mkdir $work
# A model carries no derates, since the chip applies its own to the model.
set leave_out [expr {$step eq "model" ? "set_timing_derate" : ""}]
read_sdc [handoff_sdc_copy $::env(HANDOFF_SDC) $level $work/[file tail [file rootname $report]].sdc $leave_out]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# ===========================================================================
# Liberty model
# ===========================================================================

# The model must hold only the block's own delays; the chip adds the source.
if {$step eq "model"} {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${level}_$corner $report
}

# ===========================================================================
# Mean clock arrival at the port registers
# ===========================================================================

# Source latency of a port clock is left out, so that an SDC that sets one
# counts it once. A generated clock keeps its own, which is the path from
# its master's pin through the divider.
if {$step eq "arrival"} {
  foreach clock [all_clocks] {
    if {![$clock is_generated]} { set_clock_latency -source 0 $clock }
  }
  set out [open $report w]
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} { continue }
    set name [get_name $clock]
    puts $out [format "%s\t%s\t%.3f" $corner $name [mean_clock_arrival $name]]
  }
  close $out
}

# ===========================================================================
# Worst slack at every port
# ===========================================================================
# A port with no constrained path is written as "none", so that the two
# sides of the comparison must agree on which ports are timed.

proc worst_slack {delay direction port} {
  set paths [find_timing_paths -path_delay $delay $direction $port -group_path_count 1 -endpoint_path_count 1]
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} { continue }
    set worst [expr {$worst eq {} ? $slack : min($worst, $slack)}]
  }
  return [expr {$worst eq {} ? "none" : [format %.3f $worst]}]
}

if {$step eq "ports"} {
  set out [open $report w]
  foreach port [lsort [lmap object [get_ports *] {get_full_name $object}]] {
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
      set direction -from
    } else {
      set direction -to
    }
    puts $out "$port\t[worst_slack max $direction $object]\t[worst_slack min $direction $object]"
  }
  close $out
}
