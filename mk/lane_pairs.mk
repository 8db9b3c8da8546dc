# ---------------------------------------------------------------------------
# lane_pairs.mk : lane pair bench on the RTL and its mutant copies
# ---------------------------------------------------------------------------

LANE_PAIRS_THREADS ?= 4

.PHONY: lane-pairs lane-pair-cases
lane-pairs:
	python3 tests/lane_pairs/run_mutants.py --threads $(LANE_PAIRS_THREADS)

# Rewrites the committed cases, after a change of the generator or the model
lane-pair-cases:
	python3 tests/lane_pairs/make_pair_cases.py
