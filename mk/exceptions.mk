# ---------------------------------------------------------------------------
# exceptions.mk : structural proof of the shift hold exceptions
# ---------------------------------------------------------------------------

EXCEPTIONS_DIR  ?= build/exceptions
EXCEPTIONS_LANE ?= $(LANE_ECO)/6_final.v
EXCEPTIONS_TOP  ?= $(TOP_ECO)/6_final.v

CHECK_SHIFT_EXCEPTIONS := python3 scripts/check_shift_exceptions.py --liberty $(CELL_SLOW_LIB)

# ===========================================================================
# Final netlists
# ===========================================================================
# The top reads the lane netlist for its port list alone, so each lane
# instance stays a black box.

.PHONY: check-shift-exceptions
check-shift-exceptions:
	mkdir -p $(EXCEPTIONS_DIR)
	$(CHECK_SHIFT_EXCEPTIONS) --level lane --netlist $(EXCEPTIONS_LANE) \
	  --sdc constraints/bbrx_lane.shift.sdc | tee $(EXCEPTIONS_DIR)/lane.txt; test $${PIPESTATUS[0]} -eq 0
	$(CHECK_SHIFT_EXCEPTIONS) --level top --netlist $(EXCEPTIONS_TOP) --blackbox $(EXCEPTIONS_LANE) \
	  --sdc constraints/bbrx_top.shift.sdc | tee $(EXCEPTIONS_DIR)/top.txt; test $${PIPESTATUS[0]} -eq 0

# ===========================================================================
# Damaged netlists
# ===========================================================================
# In the lane one first stage also drives the D pin of the clk_lc reset
# synchronizer, a plain flop. At the top one configuration word register
# has its scan enable tied low. Each run must fail and name that register.

BROKEN_FIRST_STAGE := u_config.u_request_sync.stage1$$_DFF_PP0_
BROKEN_LOAD        := u_lc_reset.stage2$$_DFF_PN0_/D
BROKEN_SINK        := u_config_decode.gen_lane[2].u_rf_sink.data_out[7]$$_DFFE_PP0P_

.PHONY: check-shift-exceptions-broken
check-shift-exceptions-broken:
	mkdir -p $(EXCEPTIONS_DIR)
	! $(CHECK_SHIFT_EXCEPTIONS) --level lane --netlist $(EXCEPTIONS_LANE) --sdc constraints/bbrx_lane.shift.sdc \
	  --add-load '$(BROKEN_FIRST_STAGE)=$(BROKEN_LOAD)' > $(EXCEPTIONS_DIR)/lane_broken.txt
	grep -qF '      $(BROKEN_FIRST_STAGE) reaches $(BROKEN_LOAD), not a scan flop' $(EXCEPTIONS_DIR)/lane_broken.txt
	! $(CHECK_SHIFT_EXCEPTIONS) --level top --netlist $(EXCEPTIONS_TOP) --blackbox $(EXCEPTIONS_LANE) \
	  --sdc constraints/bbrx_top.shift.sdc \
	  --tie-scan-enable '$(BROKEN_SINK)=0' > $(EXCEPTIONS_DIR)/top_broken.txt
	grep -qF '      $(BROKEN_SINK): $(BROKEN_SINK)/SCE comes from constant 0' $(EXCEPTIONS_DIR)/top_broken.txt
	echo "shift exceptions: both damaged netlists fail and name the damaged register, as they must"
