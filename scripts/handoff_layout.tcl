# ---------------------------------------------------------------------------
# handoff_layout.tcl : abstract, netlists or parasitics of a routed level
# ---------------------------------------------------------------------------
# HANDOFF_STEP is "views" (LEF abstract and both netlists) or "spef" (one
# extraction corner, HANDOFF_RC_RULES, HANDOFF_RC_SCALE and HANDOFF_SPEF).

set level $::env(HANDOFF_LEVEL)
set out   $::env(HANDOFF_OUT)

# ===========================================================================
# Signed-off layout
# ===========================================================================

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

if {[[ord::get_db_block] getName] ne $level} {
  error "handoff_layout: $::env(HANDOFF_DEF) holds [[ord::get_db_block] getName], not $level"
}

# ===========================================================================
# Views
# ===========================================================================

if {$::env(HANDOFF_STEP) eq "views"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  write_verilog $out/$level.v
  write_verilog -include_pwr_gnd $out/$level.pg.v
}

# ===========================================================================
# Parasitics
# ===========================================================================

# The rules hold one model, so every corner is a session of its own that
# scales the capacitance of that model.
if {$::env(HANDOFF_STEP) eq "spef"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
  set scale $::env(HANDOFF_RC_SCALE)
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $::env(HANDOFF_SPEF)
}
