# ---------------------------------------------------------------------------
# poppy_sample_bench.mk : sample-level bench runs in poppy
# ---------------------------------------------------------------------------

# ===========================================================================
# Settings
# ===========================================================================

SAMPLE_POPPY_BUILD   ?= build/sample_bench_poppy
SAMPLE_POPPY_TEST    ?= reset_rf
SAMPLE_POPPY_SEED    ?= 1
SAMPLE_POPPY_THREADS ?= 4

# ===========================================================================
# Runs
# ===========================================================================
# The four-state run must end with BENCH PASS, and the run with the
# perturbed reference must stop on a lane sample.

.PHONY: sample-bench-four-state sample-check-perturbed-four-state
sample-bench-four-state:
	mkdir -p $(SAMPLE_POPPY_BUILD)
	$(POPPY) sim --top bbrx_tb --seed $(SAMPLE_POPPY_SEED) --threads $(SAMPLE_POPPY_THREADS) \
	  --timescale 1ns/1ps $(SAMPLE_MODELS) $(SAMPLE_SOURCES) \
	  +test=$(SAMPLE_POPPY_TEST) +period_ns=7.8125 +sample_check > $(SAMPLE_POPPY_BUILD)/$(SAMPLE_POPPY_TEST).log 2>&1
	grep -q "^BENCH PASS$$" $(SAMPLE_POPPY_BUILD)/$(SAMPLE_POPPY_TEST).log
	! grep -q "BENCH FAIL" $(SAMPLE_POPPY_BUILD)/$(SAMPLE_POPPY_TEST).log
	echo "sample-level bench in poppy: $(SAMPLE_POPPY_TEST) passes"

sample-check-perturbed-four-state:
	mkdir -p $(SAMPLE_POPPY_BUILD)
	! $(POPPY) sim --top bbrx_tb --seed $(SAMPLE_POPPY_SEED) --threads $(SAMPLE_POPPY_THREADS) \
	  --timescale 1ns/1ps $(SAMPLE_MODELS) $(SAMPLE_SOURCES) \
	  +test=basic +period_ns=7.8125 +sample_ref_perturb=1 > $(SAMPLE_POPPY_BUILD)/perturbed.log 2>&1
	grep -q "BENCH FAIL: lane [0-3] sample .* matches no candidate" $(SAMPLE_POPPY_BUILD)/perturbed.log
	echo "sample-level bench in poppy: the perturbed reference fails, as it must"
