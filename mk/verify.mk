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

.PHONY: signoff signoff-lane signoff-top
signoff: signoff-lane signoff-top
signoff-lane:
	signoff run signoff/bbrx_lane.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bbrx_lane
signoff-top: signoff-lane
	signoff run signoff/bbrx_top.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bbrx_top

# ===========================================================================
# Continuous integration
# ===========================================================================

.PHONY: ci
ci:
	python3 scripts/ci.py
