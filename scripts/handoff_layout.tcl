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

# The rules hold one model. A corner scales its capacitance through the
# SPEF's capacitance unit, since the router has no command to scale it.
if {$::env(HANDOFF_STEP) eq "spef"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
  write_spef $::env(HANDOFF_SPEF)

  set spef_file [open $::env(HANDOFF_SPEF)]
  set spef_text [read $spef_file]
  close $spef_file
  set scaled [regsub -line {^\*C_UNIT 1 PF$} $spef_text "*C_UNIT $::env(HANDOFF_RC_SCALE) PF" spef_text]
  if {$scaled != 1} {
    error "handoff_layout: $::env(HANDOFF_SPEF) has no '*C_UNIT 1 PF' line to scale"
  }
  set spef_file [open $::env(HANDOFF_SPEF) w]
  puts -nonewline $spef_file $spef_text
  close $spef_file
}
