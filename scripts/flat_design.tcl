# ---------------------------------------------------------------------------
# flat_design.tcl : the routed top with its four lanes, read flat
# ---------------------------------------------------------------------------
# Sourced by the flat timing scripts. FLAT_CORNER (slow, fast) chooses the
# libraries and FLAT_MODE (func, shift) the top's SDC. FLAT_TOP and FLAT_LANE
# name the folders of the final netlists and SPEF, and FLAT_TOP_SPEF and
# FLAT_LANE_SPEF, where set, name other SPEF of each level. FLAT_SDC_COPY is
# where the adapted copy of the SDC is written.

set corner  $::env(FLAT_CORNER)
set mode    $::env(FLAT_MODE)
set top_dir  $::env(FLAT_TOP)
set lane_dir $::env(FLAT_LANE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# ===========================================================================
# Libraries
# ===========================================================================

if {$corner eq "slow"} {
  set cell_corner slow_1p08V_125C
  set sram_corner slow_1p08V_125C
} else {
  set cell_corner fast_1p32V_m40C
  set sram_corner fast_1p32V_m55C
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_$sram_corner.lib
}

# ===========================================================================
# Flat design and parasitics
# ===========================================================================

read_verilog $lane_dir/6_final.v
read_verilog $top_dir/6_final.v
link_design bbrx_top

set top_spef  $top_dir/6_final.spef
set lane_spef $lane_dir/6_final.spef
if {[info exists ::env(FLAT_TOP_SPEF)]}  { set top_spef  $::env(FLAT_TOP_SPEF) }
if {[info exists ::env(FLAT_LANE_SPEF)]} { set lane_spef $::env(FLAT_LANE_SPEF) }
read_spef $top_spef
foreach lane {0 1 2 3} {
  read_spef -path u_lane$lane $lane_spef
}

# The top's SDC finds its dividers by searching every level for the gate
# cell, which in a flat design also finds the lanes' own clock gates. Read a
# copy in which the search leaves out everything under u_lane0..3.
set sdc_in [open $::env(FLAT_CONSTRAINTS)/bbrx_top.$mode.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set lane_filter {set divider_cells [lsearch -all -inline -not -regexp [lmap cell $divider_cells {get_full_name $cell}] {^u_lane[0-3]/}]}
set sdc_text [string map [list "set adc_gate_pins \{\}" "$lane_filter\nset divider_cells \[get_cells \$divider_cells\]\nset adc_gate_pins \{\}"] $sdc_text]
set flat_sdc $::env(FLAT_SDC_COPY)
set sdc_out [open $flat_sdc w]
puts -nonewline $sdc_out $sdc_text
close $sdc_out

set ::clock_tree_built 1
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
