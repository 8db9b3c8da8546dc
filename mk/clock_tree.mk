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

# ===========================================================================
# Bank clock gates
# ===========================================================================
# Each level alone, routed, at the slow corner in functional mode: where each
# gate stands against its registers, their clock arrivals and the enable's
# setup slack at the gate. An SDC without clocks must fail the report.

GATES_DIR ?= build/clock_gates

gates_env = PLATFORM_DIR=$(PLATFORM_DIR) GATES_REPORT=$(GATES_DIR)/$(1).tsv GATES_LIBS="$(2)" \
            GATES_DB=$(3)/6_final.odb GATES_SPEF=$(3)/6_final.spef GATES_SDC=$(4)

.PHONY: clock-gates clock-gates-broken
clock-gates: FLOW_THREADS = 2
clock-gates:
	mkdir -p $(GATES_DIR)
	$(call pnr_script,scripts/clock_gates.tcl,$(GATES_DIR)/lane.log,\
	  $(call gates_env,lane,$(LANE_SRAM_LIB),$(LANE_ECO),constraints/bbrx_lane.func.sdc))
	$(call pnr_script,scripts/clock_gates.tcl,$(GATES_DIR)/top.log,\
	  $(call gates_env,top,$(LANE)/views/bbrx_lane_slow.lib,$(TOP_ECO),constraints/bbrx_top.func.sdc))
	grep -h "^clock_gates:" $(GATES_DIR)/lane.log $(GATES_DIR)/top.log

clock-gates-broken: FLOW_THREADS = 2
clock-gates-broken:
	mkdir -p $(GATES_DIR)/broken
	printf 'set_case_analysis 0 [get_ports test_mode]\n' > $(GATES_DIR)/broken/no_clocks.sdc
	! $(call gates_env,broken/lane,$(LANE_SRAM_LIB),$(LANE_ECO),$(GATES_DIR)/broken/no_clocks.sdc) \
	  $(PNR_RUN) scripts/clock_gates.tcl > $(GATES_DIR)/broken/lane.log 2>&1
	grep -m 1 "^clock_gates: enable of .* is not timed" $(GATES_DIR)/broken/lane.log
	echo "clock gates: the report fails without clocks, as it must"
