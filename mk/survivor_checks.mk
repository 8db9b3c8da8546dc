# ---------------------------------------------------------------------------
# survivor_checks.mk : formal checks behind survivor reasons
# ---------------------------------------------------------------------------

SURVIVOR_BUILD  ?= build/survivors
SURVIVOR_WALL_S ?= 3600

# ===========================================================================
# Decode gate held open
# ===========================================================================
# The demodulator and decoder behind the lane's decode gate against the same
# units on the free clock, as the top's mutant 28 leaves lane 3, for 20
# cycles from reset with free inputs. This is a bounded check and no proof.
# Task bounded must end in PASS, and task broken, whose gate misses the
# detection, in a counterexample. A time-out or any other end fails.

DECODE_GATE_BUILD   := $(SURVIVOR_BUILD)/decode_gate
DECODE_GATE_SOURCES := rtl/bbrx_clock_gate.sv tests/scan/clock_gate.v rtl/bbrx_cordic.sv \
                       rtl/bbrx_dpsk_demod.sv rtl/bbrx_whitening.sv rtl/bbrx_hec.sv \
                       rtl/bbrx_fec13.sv rtl/bbrx_fec23.sv rtl/bbrx_crc16.sv \
                       rtl/bbrx_packet_decoder.sv tests/survivors/bbrx_decode_gate_miter.sv \
                       tests/gating/gating_formal_top.v

$(DECODE_GATE_BUILD)/decode_gate.sby: tests/survivors/bbrx_decode_gate.sby $(DECODE_GATE_SOURCES)
	rm -rf $(DECODE_GATE_BUILD)
	mkdir -p $(DECODE_GATE_BUILD)/src
	cp $(DECODE_GATE_SOURCES) $(DECODE_GATE_BUILD)/src/
	{ cat $<; echo; echo "[files]"; \
	  for file in $(DECODE_GATE_BUILD)/src/*; do readlink -f $$file; done; \
	} > $@

.PHONY: survivor-checks survivor-check-decode-gate survivor-check-decode-gate-broken
survivor-checks: survivor-check-decode-gate survivor-check-decode-gate-broken

survivor-check-decode-gate: $(DECODE_GATE_BUILD)/decode_gate.sby
	rm -rf $(DECODE_GATE_BUILD)/run_bounded
	timeout --kill-after=60 $(SURVIVOR_WALL_S) sby -f -d $(DECODE_GATE_BUILD)/run_bounded $< bounded \
	  > $(DECODE_GATE_BUILD)/bounded.log 2>&1; echo "sby exit $$?" >> $(DECODE_GATE_BUILD)/bounded.log
	grep -h "summary: Elapsed clock\|DONE" $(DECODE_GATE_BUILD)/bounded.log | tail -2
	test "$$(awk '{print $$1}' $(DECODE_GATE_BUILD)/run_bounded/status 2>/dev/null)" = PASS \
	  || { echo "decode gate: outputs differ or no answer within 20 cycles"; exit 1; }
	echo "decode gate: held open, the same outputs for 20 cycles from reset (bounded, not a proof)"

survivor-check-decode-gate-broken: $(DECODE_GATE_BUILD)/decode_gate.sby
	rm -rf $(DECODE_GATE_BUILD)/run_broken
	timeout --kill-after=60 $(SURVIVOR_WALL_S) sby -f -d $(DECODE_GATE_BUILD)/run_broken $< broken \
	  > $(DECODE_GATE_BUILD)/broken.log 2>&1; echo "sby exit $$?" >> $(DECODE_GATE_BUILD)/broken.log
	grep -h "failed assertion" $(DECODE_GATE_BUILD)/broken.log | head -1
	test "$$(awk '{print $$1}' $(DECODE_GATE_BUILD)/run_broken/status 2>/dev/null)" = FAIL \
	  || { echo "decode gate: the broken gate was not caught"; exit 1; }
	echo "decode gate: a gate that misses the detection gives a counterexample, as it must"

# ===========================================================================
# Channelizer survivors at sample level
# ===========================================================================
# Copies of the top's RTL with the channelizer's low-bit survivors (mutants
# 10, 14 and 17 of release 1.5), each played in run basic of the sample-level
# bench, which must fail on a lane sample. The broken target plays a copy
# whose change keeps every value, which must be reported.

SAMPLE_COPY_THREADS ?= 4

.PHONY: sample-copies sample-copies-broken
sample-copies:
	python3 tests/survivors/sample_copies.py --threads $(SAMPLE_COPY_THREADS)

sample-copies-broken:
	! python3 tests/survivors/sample_copies.py --threads $(SAMPLE_COPY_THREADS) --broken > build/sample_copies_broken.log 2>&1
	grep -q "^none .*NOT CAUGHT" build/sample_copies_broken.log
	echo "sample copies: a copy that changes nothing is reported, as it must"
