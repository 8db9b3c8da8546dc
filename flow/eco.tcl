# ---------------------------------------------------------------------------
# eco.tcl : timing and design-rule repair of a routed level
# ---------------------------------------------------------------------------
# Driven by the Makefile's ECO rules through ECO_* variables. Slack before
# and after is measured by eco_timing.tcl, one corner per session.

set platform $::env(PLATFORM_DIR)
set out_dir  $::env(ECO_OUT)
set work_dir $::env(ECO_WORK)
set mode     $::env(ECO_MODE)
set measured_dir $::env(ECO_MEASURED)

# ===========================================================================
# Libraries and routed design
# ===========================================================================

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $::env(ECO_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
if {$::env(ECO_EXTRA_SDC) ne ""} {
  read_sdc $::env(ECO_EXTRA_SDC)
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(ECO_ROUTING_TCL)
read_spef $::env(ECO_SPEF)

# ===========================================================================
# What needs repair
# ===========================================================================
# The decision rests on the single-corner measurements of this session's
# mode, as sign-off judges each corner alone. One session holds one mode's
# SDC, so the functional mode is repaired first and shift mode in a second
# session on its result.

proc measured {file key} {
  set channel [open $file]
  set value ""
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq $key} {
      set value [lindex $line 1]
    }
  }
  close $channel
  if {$value eq ""} {
    error "eco: no $key in $file"
  }
  return $value
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

# Sign-off reads the slow corner at maximum RC, 1.12 times the extracted
# wire capacitance here, so a net within that of its limit is repaired too.
set cap_margin   $::env(ECO_CAP_MARGIN)
set repair_setup 0
set repair_hold  0
set repair_rules 0
foreach corner {slow fast} {
  set file $measured_dir/before.$mode.$corner.txt
  if {[measured $file setup_worst_ns] < $setup_margin} {
    set repair_setup 1
  }
  if {[measured $file hold_worst_ns] < $hold_margin} {
    set repair_hold 1
  }
  foreach key {slew_violations capacitance_violations fanout_violations} {
    if {[measured $file $key] > 0} {
      set repair_rules 1
    }
  }
  if {[measured $file capacitance_slack_ratio] < $cap_margin / 100.0} {
    set repair_rules 1
  }
}

# ===========================================================================
# Snapshot of cells and connections
# ===========================================================================

proc cell_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} {
      continue
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_state {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

set cells_before [cell_state $block]
set nets_before  [net_state $block]

# ===========================================================================
# Repair
# ===========================================================================

set changes [open $work_dir/changes.txt w]
puts $changes "repair_setup $repair_setup"
puts $changes "repair_hold $repair_hold"
puts $changes "repair_rules $repair_rules"

set repaired [expr {$repair_setup || $repair_hold || $repair_rules}]
if {$repaired} {
  remove_fillers
  global_route -start_incremental

  repair_design -slew_margin 0 -cap_margin $cap_margin
  if {$repair_setup} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_cell_moves -skip_buffer_removal -verbose
  }
  if {$repair_hold} {
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -verbose
  }

  # Legalize only what the repair added or resized. Every other cell is
  # locked, so no routed neighbour moves.
  set locked {}
  set cells_repaired [cell_state $block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [lindex [dict get $cells_repaired $name] 0]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# ===========================================================================
# Changed cells and nets
# ===========================================================================

set cells_after [cell_state $block]
set added   0
set resized 0
set moved   0
set touched_cells {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr added
    lappend touched_cells $name
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    incr resized
    lappend touched_cells $name
  } elseif {[dict get $cells_before $name] ne $state} {
    incr moved
    lappend touched_cells $name
  }
}
set removed 0
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr removed
  }
}

# A net is rerouted when its pins changed or one of its cells was added,
# resized or moved.
set nets_after [net_state $block]
set reroute [dict create]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set reroute $name 1
  }
}
foreach name $touched_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] 1
    }
  }
}

puts $changes "cells_added $added"
puts $changes "cells_resized $resized"
puts $changes "cells_moved $moved"
puts $changes "cells_removed $removed"
puts $changes "nets_rerouted [dict size $reroute]"
foreach name [lsort $touched_cells] {
  puts $changes "cell $name [lindex [dict get $cells_after $name] 0]"
}

# ===========================================================================
# Incremental routing
# ===========================================================================

if {$repaired} {
  foreach name [dict keys $reroute] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $work_dir/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

  filler_placement $::env(ECO_FILL_CELLS)
  global_connect
  check_placement
}

# Every level is checked for violations after the ECO, whether or not it was
# rerouted, so the record always carries a count.
drt::check_drc -output_file $work_dir/eco_drc.rpt
close $changes

# ===========================================================================
# Extraction and outputs
# ===========================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
# The netlist leaves out cells without logic, as the flow's own does.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set logic 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set logic 1
      }
    }
    if {!$logic || [regexp {^(COVER|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/6_final.v
write_sdc $out_dir/6_final.sdc
