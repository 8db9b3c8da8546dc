# ---------------------------------------------------------------------------
# clock_tree.mk : parts of the top's clock trees, measured flat
# ---------------------------------------------------------------------------
# Included by the Makefile. The routed top and its lanes are read flat at the
# slow corner in functional mode, and positions come from the top's DEF.

CLOCK_TREE_DIR  ?= build/clock_tree
CLOCK_RF_MUX    ?= u_clock_reset.u_rf_mux.u_mux
CLOCK_LC_MUX    ?= u_clock_reset.u_lc_mux.u_mux
CLOCK_ADC_GATE  ?= u_clock_reset.u_adc_gate.u_icg
CLOCK_LANE_GATE ?= u_clock_reset.u_lane_gate%d.u_icg

clock_tree_env = FLAT_CORNER=slow FLAT_MODE=func FLAT_TOP=$(FLAT_TOP_DIR) FLAT_LANE=$(FLAT_LANE_DIR) \
                 CLOCK_TREE_DIR=$(CLOCK_TREE_DIR) CLOCK_TREE_DEF=$(FLAT_TOP_DIR)/6_final.def \
                 CLOCK_RF_MUX=$(CLOCK_RF_MUX) CLOCK_LC_MUX=$(CLOCK_LC_MUX) \
                 CLOCK_ADC_GATE=$(CLOCK_ADC_GATE) CLOCK_LANE_GATE=$(CLOCK_LANE_GATE)

.PHONY: clock-tree
clock-tree: FLOW_THREADS = 1
clock-tree:
	mkdir -p $(CLOCK_TREE_DIR)
	rm -f $(CLOCK_TREE_DIR)/*.tsv
	$(call pnr_script,scripts/clock_tree.tcl,$(CLOCK_TREE_DIR)/clock_tree.log,$(clock_tree_env))
	grep "^clock_tree:" $(CLOCK_TREE_DIR)/clock_tree.log
	python3 scripts/clock_tree_tables.py $(CLOCK_TREE_DIR)
