# ---------------------------------------------------------------------------
# adjacent.mk : GFSK packets beside an adjacent-channel interferer
# ---------------------------------------------------------------------------

include tools/adjacent.mk

ADJACENT_BUILD   ?= build/adjacent
ADJACENT_THREADS ?= 6
ADJACENT_CASES   ?= 40

# Release 1.6, whose sync search the working tree changes
RELEASE16_COMMIT := fd5db76

ADJACENT_RUN = python3 tests/adjacent/run_adjacent.py --threads $(ADJACENT_THREADS) \
  --cases $(ADJACENT_CASES) --sim-build "$(ADJACENT_SIM_BUILD)"

.PHONY: adjacent adjacent-release16
adjacent:
	$(ADJACENT_RUN) --rtl rtl --build $(ADJACENT_BUILD)/working

adjacent-release16:
	rm -rf $(ADJACENT_BUILD)/release16/rtl
	mkdir -p $(ADJACENT_BUILD)/release16
	git archive $(RELEASE16_COMMIT) rtl | tar -x -C $(ADJACENT_BUILD)/release16
	$(ADJACENT_RUN) --rtl $(ADJACENT_BUILD)/release16/rtl --build $(ADJACENT_BUILD)/release16
