# ---------------------------------------------------------------------------
# verify.mk : bench, unit tests, sign-off runs and integration
# ---------------------------------------------------------------------------
# Included by the Makefile. Each sign-off run gets its own output folder,
# because a run empties the folder it writes to.

SIGNOFF_OUT  ?= build/signoff
SIGNOFF_JOBS ?= 4

# ===========================================================================
# Function
# ===========================================================================
# Mutants and coverage run with the bench, which passes on the RTL.

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: signoff-function-lane signoff-function-top
signoff-function-lane:
	signoff run signoff/bbrx_lane.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function_lane
signoff-function-top:
	signoff run signoff/bbrx_top.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function_top

.PHONY: unit-tests model-check
unit-tests:
	python3 -m unittest discover -s tests/unit/model
	python3 tests/unit/frontend/run_tests.py
	bash tests/unit/toplogic/run_tests.sh
	python3 tests/unit/lanefront/run_units.py
	python3 tests/unit/decoder/run_units.py
	python3 tests/unit/lanetop/run_units.py
model-check:
	python3 model/make_cases.py --check

# ===========================================================================
# Reset domains
# ===========================================================================
# Every asynchronous reset pin of a synthesized level must come from its
# own domain's reset port or synchronizer.

.PHONY: check-reset-domains
check-reset-domains: $(LANE)/synth/bbrx_lane.v $(TOP)/synth/bbrx_top.v
	python3 scripts/check_reset_domains.py --liberty $(CELL_SLOW_LIB) --rtl rtl $^

# The same netlist with one write-side register reset from rst_lc_n must
# fail and name that register.
.PHONY: check-reset-domains-broken
check-reset-domains-broken: $(LANE)/synth/bbrx_lane.v
	! python3 scripts/check_reset_domains.py --liberty $(CELL_SLOW_LIB) --rtl rtl \
	  --rewire u_payload.writing=rst_lc_n $< > $(LANE)/synth/reset_domains_broken.txt
	grep -q "^      u_payload.writing$$" $(LANE)/synth/reset_domains_broken.txt
	echo "reset domains: the rewired netlist fails, as it must"

# ===========================================================================
# Whole sign-off
# ===========================================================================

.PHONY: signoff signoff-lane signoff-top signoff-checks
signoff:
	$(MAKE) layout
	$(MAKE) signoff-lane
	$(MAKE) signoff-top
	$(MAKE) signoff-checks

# The top's levels check reads the lane's report, so the lane runs first.
# SIGNOFF_FLAGS=--record writes each level's figures into runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff-lane:
	signoff run signoff/bbrx_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bbrx_lane
signoff-top:
	signoff run signoff/bbrx_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/bbrx_top

# Release bars on the same layouts, into the same folders, since the top's
# levels check reads the lane's report
.PHONY: release
release:
	signoff run signoff/bbrx_lane.toml --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bbrx_lane
	signoff run signoff/bbrx_top.toml --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bbrx_top

# The project's own checks of the signed-off layouts
signoff-checks:
	$(MAKE) flat-timing
	$(MAKE) clock-gates clock-gates-broken
	$(MAKE) power-table power-table-broken
	$(MAKE) clock-window clock-window-narrow
	$(MAKE) flat-timing-rc
	$(MAKE) clock-tree
	$(MAKE) check-shift-exceptions check-shift-exceptions-broken
	$(MAKE) scan-lane scan-top
	$(MAKE) reset-x reset-x-broken
	$(MAKE) equiv-lane-final equiv-top-final

# ===========================================================================
# Continuous integration
# ===========================================================================

.PHONY: ci
ci:
	python3 scripts/ci.py

# ===========================================================================
# Sample-level bench
# ===========================================================================
# The top-level bench with the bit-true reference of every lane input
# sample bound beside the lanes. The sign-off cannot run it, because its
# main bench may not reach inside the design and its mutant check builds
# the benches on a flattened netlist without the lane instances. The
# perturbed run changes two half-band taps of the reference and must fail
# on the first lane sample.

SAMPLE_BENCH   := build/sample_bench
SAMPLE_MODELS  := tests/unit/toplogic/cell_models.sv $(addprefix $(SRAM_DIR)/verilog/,\
                  RM_IHPSG13_1P_512x16_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
SAMPLE_SOURCES := $(shell python3 -c "import json; d = json.load(open('designs/bbrx_top.json')); print(' '.join(d['files']))") \
                  tb/bbrx_tb_radio.sv tb/bbrx_tb_lc_source.sv tb/bbrx_tb_monitor.sv tb/bbrx_tb_checks.sv \
                  tb/bbrx_tb_agc_ref.sv tb/bbrx_tb_sample_ref.sv tb/bbrx_tb_sample_bind.sv tb/bbrx_tb.sv

$(SAMPLE_BENCH)/bench: $(SAMPLE_SOURCES)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module bbrx_tb -j 4 --Mdir $(SAMPLE_BENCH) -o bench \
	  $(SAMPLE_MODELS) $(SAMPLE_SOURCES) > $(SAMPLE_BENCH).log 2>&1 || { tail -20 $(SAMPLE_BENCH).log; exit 1; }

SAMPLE_RUNS    := workload reset_rf r7_image reset_min
SAMPLE_ARGS_reset_min := +seed=3

.PHONY: sample-bench sample-check-perturbed rate-check-perturbed $(addprefix sample-run-,$(SAMPLE_RUNS))
sample-bench: $(addprefix sample-run-,$(SAMPLE_RUNS))

$(addprefix sample-run-,$(SAMPLE_RUNS)): sample-run-%: $(SAMPLE_BENCH)/bench
	$< +test=$* $(SAMPLE_ARGS_$*) +period_ns=7.8125 > $(SAMPLE_BENCH)/$*.log 2>&1 || { tail -5 $(SAMPLE_BENCH)/$*.log; exit 1; }
	grep -q "^BENCH PASS$$" $(SAMPLE_BENCH)/$*.log
	! grep -q "BENCH FAIL" $(SAMPLE_BENCH)/$*.log
	echo "sample-level bench: $* passes"

sample-check-perturbed: $(SAMPLE_BENCH)/bench
	! $< +test=basic +period_ns=7.8125 +sample_ref_perturb=1 > $(SAMPLE_BENCH)/perturbed.log 2>&1
	grep -q "BENCH FAIL: lane [0-3] sample .* matches no candidate" $(SAMPLE_BENCH)/perturbed.log
	echo "sample-level bench: the perturbed reference fails, as it must"

# The rate figure read from count readings that are scaled as a lane that
# loses one sample in 2,000 would give them: the figure must exceed the
# specification's 8.0 (8.004 expected).
rate-check-perturbed: $(SAMPLE_BENCH)/bench
	$< +test=workload +period_ns=7.8125 +rate_perturb=2000 > $(SAMPLE_BENCH)/rate_perturbed.log 2>&1 || { tail -5 $(SAMPLE_BENCH)/rate_perturbed.log; exit 1; }
	awk '/^FIGURE rf_cycles_per_lane_sample / { n++; if ($$3 > 8.0) high++ } END { exit !(n == 1 && high == 1) }' $(SAMPLE_BENCH)/rate_perturbed.log
	echo "rate figure: $$(grep '^FIGURE rf_cycles_per_lane_sample' $(SAMPLE_BENCH)/rate_perturbed.log) with the perturbed count readings, over 8.0 as it must be"
