# ---------------------------------------------------------------------------
# bbrx_top.mk : layout settings of the top level
# ---------------------------------------------------------------------------

export DESIGN_NAME     = bbrx_top
export DESIGN_NICKNAME = bbrx_top

include $(PROJECT_ROOT)/flow/common.mk

# ===========================================================================
# Lane views
# ===========================================================================

LANE_VIEWS = $(FLOW_BUILD)/bbrx_lane/views

export ADDITIONAL_LEFS      = $(LANE_VIEWS)/bbrx_lane.lef
export ADDITIONAL_SLOW_LIBS = $(LANE_VIEWS)/bbrx_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(LANE_VIEWS)/bbrx_lane_fast.lib
export ADDITIONAL_TYP_LIBS  = $(LANE_VIEWS)/bbrx_lane_typ.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)
export ADDITIONAL_GDS       = $(FLOW_BUILD)/bbrx_lane/orfs/results/ihp-sg13g2/bbrx_lane/eco/6_final.gds

# ===========================================================================
# Power grid and placement
# ===========================================================================

export PDN_TCL         = $(PROJECT_ROOT)/flow/pdn_top.tcl
export PLACE_DENSITY   = 0.68

# ===========================================================================
# Scan
# ===========================================================================

# chain 0 starts and ends on the family's tree from clk_rf, chain 1 on the
# clk_lc tree
export SCAN_CHAIN_ROOTS = clk_rf clk_lc

# ===========================================================================
# Clock tree
# ===========================================================================

# clk_lc is built to the insertion delay of the family's root clock. Each
# lane's clk_lane pin is then delayed to within 0.06 ns of the latest, and
# its clk_lc pin to within 0.12 ns of its clk_lane pin at the slow corner, a
# third of the lane's clock window.
export CLOCK_MATCH       = clk_lc clk_rf
export LANE_CLOCK_PINS   = u_lane* clk_lane clk_lc
export LANE_ALIGN_TARGET = 0.06
export LANE_LEAD_TARGET  = 0.12

# Before the tree the clock muxes go under the scan_clk pin and the clk_adc
# gate among its registers. The builder may not copy the muxes, so that each
# clock keeps one root.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/clock_entry.tcl

# Diodes beside the lanes' input pins before global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/lane_antennas.tcl
export CTS_ARGS   += -no_gate_clones

# ===========================================================================
# Output hold
# ===========================================================================

export OUTPUT_HOLD = clk_lc 0.1 lc_in_ready lc_out_valid lc_out_data[*]
