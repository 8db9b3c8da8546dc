# ---------------------------------------------------------------------------
# remove_hold_buffers.tcl : routed lane without its hold buffers
# ---------------------------------------------------------------------------
# Makes the input of the ECO's own check. The hold buffers that the flow put
# in are removed and their nets rerouted, so that the fast corner misses hold
# where they stood.

set platform $::env(PLATFORM_DIR)
set out_dir  $::env(BREAK_OUT)

# ===========================================================================
# Routed lane
# ===========================================================================

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib $::env(BREAK_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(BREAK_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(BREAK_DB)
source $::env(BREAK_ROUTING_TCL)
set block [ord::get_db_block]

# ===========================================================================
# Removal
# ===========================================================================

set names {}
set nets {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend names [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
}

# An empty list would strip every buffer of the design, the clock tree too.
if {[llength $names] == 0} {
  error "remove_hold_buffers: no hold buffer in $::env(BREAK_DB)"
}
utl::info FLW 9030 "removing [llength $names] hold buffers"

remove_fillers
global_route -start_incremental
remove_buffers {*}$names
foreach name [lsort -unique $nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1
filler_placement $::env(BREAK_FILL_CELLS)
global_connect

# ===========================================================================
# Outputs
# ===========================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef
write_db $out_dir/6_final.odb
