# ---------------------------------------------------------------------------
# common.mk : layout settings shared by lane and top
# ---------------------------------------------------------------------------
# PROJECT_ROOT and FLOW_BUILD are given by the Makefile.

export PLATFORM        = ihp-sg13g2
export SRAM_DIR        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ===========================================================================
# Corners
# ===========================================================================

export CORNERS         = slow fast

# ===========================================================================
# Floorplan
# ===========================================================================

export FLOORPLAN_FRAGMENT = $(FLOW_BUILD)/$(DESIGN_NAME)/floorplan.tcl
-include $(FLOW_BUILD)/$(DESIGN_NAME)/floorplan.mk

export MAKE_TRACKS        = $(PROJECT_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL      = $(PROJECT_ROOT)/flow/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5

# ===========================================================================
# Placement
# ===========================================================================

export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN     = 0.1
export TNS_END_PERCENT       = 100

# ===========================================================================
# Clock tree
# ===========================================================================

# The kit's fanout limit of 8 binds the leaves. The tree builder trades skew
# for slack unless bounded, which left 4.0 ns of skew on the top's clk_rf.
# At the least buffer distance (151 um) the lane's tree was 22 to 27 cells
# deep and 2.4 to 2.9 ns long; 600 um with inverters allowed takes it to
# 5 to 9 cells and about 1.5 ns.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 600
export CTS_SKEW               = 0.3
export CTS_CELLS              = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 \
                                sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                -distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew $(CTS_SKEW) \
                                -buf_list {$(CTS_CELLS)}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/post_cts.tcl
export LEVEL_SDC              = $(SDC_FILE)

# ===========================================================================
# Routing and fill
# ===========================================================================

# Decap cells break the kit's Metal1 rule M1.b once routed, so fill only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ===========================================================================
# Netlist and constraints
# ===========================================================================

# The netlist comes from synthesis; the flow keeps no copy of the RTL.
export VERILOG_FILES   = $(FLOW_BUILD)/$(DESIGN_NAME)/synth/$(DESIGN_NAME).v
export SDC_FILE        = $(PROJECT_ROOT)/constraints/$(DESIGN_NAME).func.sdc
export MACRO_PLACE_HALO = 10 10
