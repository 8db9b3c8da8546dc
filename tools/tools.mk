# ---------------------------------------------------------------------------
# tools.mk : command lines of synthesis, router, simulator, equivalence
# ---------------------------------------------------------------------------
# Included by the Makefile. Everything that names a tool of the team stands
# here, so that the rest of the build calls only these variables and rules.

# ===========================================================================
# Programs
# ===========================================================================

GATESYN     ?= gatesyn
LAYPNR      ?= /usr/local/bin/laypnr
POPPY       ?= poppy
EQCHECK     ?= eqcheck

# ===========================================================================
# Synthesis
# ===========================================================================
# $(call synthesize,LEVEL,BLACKBOXES,LIBS,LEFS) runs tools/synth.tcl for one
# level into $(FLOW_BUILD)/LEVEL/synth.

define synthesize
	mkdir -p $(FLOW_BUILD)/$(1)/synth
	SYNTH_TOP=$(1) \
	SYNTH_FILE_LIST=$(FILE_LIST_$(1)) \
	SYNTH_SDC=constraints/$(1).func.sdc \
	SYNTH_OUT=$(FLOW_BUILD)/$(1)/synth \
	SYNTH_BLACKBOXES="$(2)" \
	SYNTH_LIBS="$(3)" \
	SYNTH_LEFS="$(4)" \
	SYNTH_THREADS=$(FLOW_THREADS) \
	SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	$(GATESYN) tools/synth.tcl > $(FLOW_BUILD)/$(1)/synth/synth.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(1)/synth/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(FLOW_BUILD)/$(1)/synth/synth.log || true
endef

# ===========================================================================
# Layout
# ===========================================================================
# OpenROAD-flow-scripts with the router as its OpenROAD program. The netlist
# of synthesis is handed over as 1_2_yosys.v, so the flow's own synthesis
# never runs; -o keeps make from trying to remake it.

PNR_THREADS_VARS = NUM_CORES=$(FLOW_THREADS) OPENROAD_NUM_THREADS=$(FLOW_THREADS)

# $(call layout,LEVEL,TARGETS)
define layout
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1).mk \
	  WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1)/orfs \
	  PROJECT_ROOT=$(CURDIR) FLOW_BUILD=$(CURDIR)/$(FLOW_BUILD) \
	  OPENROAD_EXE=$(LAYPNR) PNR_TOOL=laypnr $(PNR_THREADS_VARS) \
	  -o $(CURDIR)/$(FLOW_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v \
	  -o $(CURDIR)/$(FLOW_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.sdc \
	  $(2)
endef

# $(call pnr_script,SCRIPT,LOG,ENVIRONMENT) runs one Tcl script of the
# project in the router, outside the flow.
define pnr_script
	$(3) $(LAYPNR) -no_init -threads $(FLOW_THREADS) -exit $(1) > $(2) 2>&1 \
	  || { tail -30 $(2); exit 1; }
endef

# $(PNR_RUN) SCRIPT runs a Tcl script in the router and keeps its exit
# status, for targets that must see the script fail.
PNR_RUN = $(LAYPNR) -no_init -threads $(FLOW_THREADS) -exit

# ===========================================================================
# Simulation and equivalence
# ===========================================================================

SIM_RUN     = $(POPPY) sim
SIM_VERILATE = $(POPPY) verilate
EQUIV_RUN   = $(EQCHECK) --config
include tools/poppy_sample_bench.mk
