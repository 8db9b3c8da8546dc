# ---------------------------------------------------------------------------
# gating_synth.tcl : gatesyn netlist of one unit for its gating proof
# ---------------------------------------------------------------------------
# Run as: gatesyn tools/gating_synth.tcl
# tools/gating_equivalence.mk sets the environment below for each unit.

set design  $::env(GATING_TOP)
set out_dir $::env(GATING_OUT)

read_liberty $::env(GATING_LIB)
set_thread_count $::env(GATING_THREADS)

# ===========================================================================
# Design
# ===========================================================================

set read_options [list -top $design -ignore_assertions -boxes_by_parameters]
foreach box $::env(GATING_BOXES) {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$::env(GATING_SOURCES)

# Registers keep their RTL names, so that the check pairs them with the
# release's by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# ===========================================================================
# Netlist
# ===========================================================================

file mkdir $out_dir
synthesize -stages $out_dir/stages
write_netlist $out_dir/netlist.v
