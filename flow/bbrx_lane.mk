# ---------------------------------------------------------------------------
# bbrx_lane.mk : layout settings of the lane partition
# ---------------------------------------------------------------------------

export DESIGN_NAME     = bbrx_lane
export DESIGN_NICKNAME = bbrx_lane

include $(PROJECT_ROOT)/flow/common.mk

# ===========================================================================
# SRAMs
# ===========================================================================

LANE_SRAMS = RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(LANE_SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(LANE_SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(LANE_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(LANE_SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(LANE_SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)

# ===========================================================================
# Power grid and placement
# ===========================================================================

export PDN_TCL         = $(PROJECT_ROOT)/flow/pdn_lane.tcl
export PLACE_DENSITY   = 0.66

# ===========================================================================
# Scan
# ===========================================================================

# chain 0 starts and ends on the clk_lane tree, chain 1 on the clk_lc tree
export SCAN_CHAIN_ROOTS = clk_lane clk_lc

# ===========================================================================
# Clock tree
# ===========================================================================

# clk_lc is built to the insertion delay of clk_lane
export CLOCK_MATCH = clk_lc clk_lane
