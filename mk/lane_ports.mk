# ---------------------------------------------------------------------------
# lane_ports.mk : lane port bench on the RTL and its mutant copies
# ---------------------------------------------------------------------------

LANE_PORTS_THREADS ?= 4

.PHONY: lane-ports
lane-ports:
	python3 tests/lane_ports/run_mutants.py --threads $(LANE_PORTS_THREADS)
