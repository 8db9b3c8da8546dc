# ---------------------------------------------------------------------------
# probes.mk : survivor probes bound beside the top-level bench
# ---------------------------------------------------------------------------

# ===========================================================================
# Probe bench
# ===========================================================================
# The sign-off's top-level bench with the probes of tests/probes bound
# beside the design. The probes only read and count, so every run must
# still pass. The bench reaches inside the design, so the sign-off cannot
# run it.

PROBE_BENCH   := build/probe_bench
PROBE_JOBS    ?= 4
PROBE_FILES   := $(wildcard tests/probes/bbrx_probe_*.sv)
PROBE_SOURCES := $(shell python3 -c "import json; d = json.load(open('designs/bbrx_top.json')); print(' '.join(d['files'] + d['bench']['files']))") \
                 $(PROBE_FILES)

$(PROBE_BENCH)/bench: $(PROBE_SOURCES)
	mkdir -p $(PROBE_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module bbrx_tb -j 4 --Mdir $(PROBE_BENCH) -o bench \
	  $(SAMPLE_MODELS) $(PROBE_SOURCES) > $(PROBE_BENCH).log 2>&1 || { tail -20 $(PROBE_BENCH).log; exit 1; }

# ===========================================================================
# Runs
# ===========================================================================
# The twelve runs of the sign-off's bench, four at a time, then one line
# per figure and run with totals. A failed run, a missing figure or a
# figure over its bound fails the target.

PROBE_RUNS           := workload basic reset_rf reset_lc reset_min r1_3dh5 r2 r3_levels \
                        r6_commit r7_image r8_hv1 edr_mix
PROBE_ARGS_reset_min := +seed=3

.PHONY: probe-bench probe-check-perturbed $(addprefix probe-run-,$(PROBE_RUNS))
probe-bench: $(PROBE_BENCH)/bench
	$(MAKE) -j $(PROBE_JOBS) $(addprefix probe-run-,$(PROBE_RUNS))
	set -o pipefail; python3 tests/probes/probe_figures.py $(PROBE_BENCH) $(PROBE_RUNS) | tee $(PROBE_BENCH)/figures.txt

$(addprefix probe-run-,$(PROBE_RUNS)): probe-run-%: $(PROBE_BENCH)/bench
	$< +test=$* $(PROBE_ARGS_$*) $(PROBE_PLUSARGS) > $(PROBE_BENCH)/$*.log 2>&1 || { tail -5 $(PROBE_BENCH)/$*.log; exit 1; }
	grep -q "^BENCH PASS$$" $(PROBE_BENCH)/$*.log
	echo "probe bench: $* passes"

# With +probe_perturb the channelizer probe shadows the odd sample in
# place of mutant 7's even one, so basic must fail on that figure.
probe-check-perturbed: $(PROBE_BENCH)/bench
	mkdir -p $(PROBE_BENCH)/perturbed
	$< +test=basic +probe_perturb > $(PROBE_BENCH)/perturbed/basic.log 2>&1 || { tail -5 $(PROBE_BENCH)/perturbed/basic.log; exit 1; }
	! python3 tests/probes/probe_figures.py $(PROBE_BENCH)/perturbed basic > $(PROBE_BENCH)/perturbed/figures.txt
	grep "^PROBE FAIL: basic: mutant 7 outputs_reached is [1-9][0-9]*, over 0$$" $(PROBE_BENCH)/perturbed/figures.txt
	echo "probe bench: the perturbed shadow fails, as it must"
