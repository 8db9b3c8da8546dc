# ---------------------------------------------------------------------------
# equivalence.mk : eqcheck of each level's netlist against its RTL
# ---------------------------------------------------------------------------
# The targets below must not become the Makefile's default goal.
equiv_default_goal := $(.DEFAULT_GOAL)

# ===========================================================================
# Settings
# ===========================================================================

EQUIV_BUILD   ?= build/equiv
EQUIV_THREADS ?= 3
EQUIV_WALL_S  ?= 1800

EQUIV_NETLIST_bbrx_lane ?= $(FLOW_BUILD)/bbrx_lane/synth/bbrx_lane.v
EQUIV_NETLIST_bbrx_top  ?= $(FLOW_BUILD)/bbrx_top/synth/bbrx_top.v

EQUIV_LIBS_bbrx_lane   = $(CELL_SLOW_LIB) $(LANE_SRAM_LIB)
EQUIV_LIBS_bbrx_top    = $(CELL_SLOW_LIB)
EQUIV_BOXES_bbrx_lane  =
EQUIV_BOXES_bbrx_top   = bbrx_lane
EQUIV_CLOCKS_bbrx_lane = clk_lane, clk_lc
EQUIV_CLOCKS_bbrx_top  = clk_rf, clk_lc, scan_clk

# A netlist with scan flops is checked with scan_en held at 0, and without
# scan_out, which the stitched chains drive and the RTL ties to 0.
equiv_has_scan = $(shell grep -qs 'sg13g2_sdf' $(1) && echo yes)

# ===========================================================================
# Check of one netlist
# ===========================================================================
# $(call equivalence,LEVEL,NETLIST,FOLDER[,GOLDEN]) leaves eqcheck's exit
# code in FOLDER/status. eqcheck refuses paths through the build link and
# inputs in its own folder, so it runs in the real folder with its inputs in
# in/. With GOLDEN, a netlist already proved against the RTL stands in for
# the RTL, and the reference run only supplies the black boxes.

define equivalence
	test -s $(2) || { echo "equivalence: no netlist $(2)"; exit 1; }
	rm -rf $(3)
	mkdir -p $(3)/in

	$(GATESYN) ref --top $(1) --ignore-assertions \
	  $(foreach lib,$(EQUIV_LIBS_$(1)),--lib $(lib)) \
	  $(foreach box,$(EQUIV_BOXES_$(1)),--blackbox $(box)) \
	  $(if $(call equiv_has_scan,$(2)),--remove-port scan_out) \
	  --findings $(3)/in/ref.findings -o $(3)/in/ref.v \
	  -F $(FILE_LIST_$(1)) > $(3)/ref.log 2>&1 \
	  || { tail -20 $(3)/ref.log; exit 1; }

	$(if $(call equiv_has_scan,$(2)),\
	  python3 tools/remove_ports.py $(2) $(3)/in/netlist.v --top $(1) --port scan_out,\
	  cp $(2) $(3)/in/netlist.v)
	$(if $(4),\
	  $(if $(call equiv_has_scan,$(2)),\
	    python3 tools/remove_ports.py $(4) $(3)/in/golden.v --top $(1) --port scan_out,\
	    cp $(4) $(3)/in/golden.v),\
	  if [ -d $(FLOW_BUILD)/$(1)/synth/stages ]; then cp -r $(FLOW_BUILD)/$(1)/synth/stages $(3)/in/stages; fi)

	{ echo "input_paths:"; \
	  echo "  - ['in/$(if $(4),golden.v,ref.v)', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(1)"; \
	  echo "verilog_design2_top: $(1)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS_$(1))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQUIV_CLOCKS_$(1))]"; \
	  echo "control_rule: off"; \
	  $(if $(call equiv_has_scan,$(2)),echo "constants: {scan_en: 0}";) \
	  if [ -d $(3)/in/stages ]; then echo "hints: ['in/stages']"; fi; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	} > $(3)/job.yaml

	cd $$(readlink -f $(3)) && \
	  { /usr/bin/time -f "wall %e s, peak %M kB" $(EQCHECK) --config job.yaml > eqcheck.out 2> time.txt; \
	    echo $$? > status; }
	grep -h "Verdict" $(3)/eqcheck.out || tail -5 $(3)/eqcheck.out
	tail -1 $(3)/time.txt
	if [ "$$(cat $(3)/status)" = 2 ]; then \
	  cd $$(readlink -f $(3)) && $(EQCHECK) open --config job.yaml points.txt > open.out 2>&1; \
	  tail -3 $(3)/open.out; head -20 $(3)/points.txt; \
	fi
endef

comma := ,
empty :=
space := $(empty) $(empty)

# $(call equivalence_passed,FOLDER)
define equivalence_passed
	test "$$(cat $(1)/status)" = 0 || { echo "equivalence: FAIL, exit $$(cat $(1)/status) in $(1)"; exit 1; }
	echo "equivalence: PASS ($(1))"
endef

# ===========================================================================
# Levels
# ===========================================================================

.PHONY: equiv equiv-lane equiv-top
equiv: equiv-lane equiv-top

# Without NETLIST the synthesized netlist is remade first when the RTL has
# changed, so that a stale netlist never stands for the current RTL.
EQUIV_DEFAULT_bbrx_lane = $(if $(NETLIST),,$(EQUIV_NETLIST_bbrx_lane))
EQUIV_DEFAULT_bbrx_top  = $(if $(NETLIST),,$(EQUIV_NETLIST_bbrx_top))

equiv-lane: $(EQUIV_DEFAULT_bbrx_lane)
	$(call equivalence,bbrx_lane,$(or $(NETLIST),$(EQUIV_NETLIST_bbrx_lane)),$(EQUIV_BUILD)/bbrx_lane)
	$(call equivalence_passed,$(EQUIV_BUILD)/bbrx_lane)

equiv-top: $(EQUIV_DEFAULT_bbrx_top)
	$(call equivalence,bbrx_top,$(or $(NETLIST),$(EQUIV_NETLIST_bbrx_top)),$(EQUIV_BUILD)/bbrx_top)
	$(call equivalence_passed,$(EQUIV_BUILD)/bbrx_top)

# ===========================================================================
# Placed and final netlists
# ===========================================================================

EQUIV_RESULTS_bbrx_lane = $(FLOW_BUILD)/bbrx_lane/orfs/results/ihp-sg13g2/bbrx_lane/base
EQUIV_RESULTS_bbrx_top  = $(FLOW_BUILD)/bbrx_top/orfs/results/ihp-sg13g2/bbrx_top/base

# The final netlist is the ECO's, the last that the flow writes.
EQUIV_FINAL_bbrx_lane   = $(FLOW_BUILD)/bbrx_lane/orfs/results/ihp-sg13g2/bbrx_lane/eco/6_final.v
EQUIV_FINAL_bbrx_top    = $(FLOW_BUILD)/bbrx_top/orfs/results/ihp-sg13g2/bbrx_top/eco/6_final.v

define placed_netlist
	mkdir -p $(@D)
	$(call pnr_script,scripts/write_netlist.tcl,$(@:.v=.log),NETLIST_DB=$< NETLIST_OUT=$@)
endef

$(EQUIV_BUILD)/netlists/bbrx_lane.place.v: $(EQUIV_RESULTS_bbrx_lane)/3_place.odb scripts/write_netlist.tcl
	$(placed_netlist)

$(EQUIV_BUILD)/netlists/bbrx_top.place.v: $(EQUIV_RESULTS_bbrx_top)/3_place.odb scripts/write_netlist.tcl
	$(placed_netlist)

.PHONY: equiv-lane-place equiv-top-place equiv-lane-final equiv-top-final
equiv-lane-place: $(EQUIV_BUILD)/netlists/bbrx_lane.place.v
	$(call equivalence,bbrx_lane,$<,$(EQUIV_BUILD)/bbrx_lane.place)
	$(call equivalence_passed,$(EQUIV_BUILD)/bbrx_lane.place)

equiv-top-place: $(EQUIV_BUILD)/netlists/bbrx_top.place.v
	$(call equivalence,bbrx_top,$<,$(EQUIV_BUILD)/bbrx_top.place)
	$(call equivalence_passed,$(EQUIV_BUILD)/bbrx_top.place)

# A final netlist is proved against the synthesized one, which its level's
# plain target proves against the RTL first. Proved against the RTL
# directly, with the same inputs, the lane's final netlist took 147 s to
# 1,198 s in three runs and gave no answer within the budget in two, one of
# them at six threads (bits of the correlator's imbalance phase). The
# direct proofs stay as the -direct targets.
equiv-lane-final: equiv-lane
	$(call equivalence,bbrx_lane,$(EQUIV_FINAL_bbrx_lane),$(EQUIV_BUILD)/bbrx_lane.final,$(EQUIV_NETLIST_bbrx_lane))
	$(call equivalence_passed,$(EQUIV_BUILD)/bbrx_lane.final)

equiv-top-final: equiv-top
	$(call equivalence,bbrx_top,$(EQUIV_FINAL_bbrx_top),$(EQUIV_BUILD)/bbrx_top.final,$(EQUIV_NETLIST_bbrx_top))
	$(call equivalence_passed,$(EQUIV_BUILD)/bbrx_top.final)

.PHONY: equiv-lane-final-direct equiv-top-final-direct
equiv-lane-final-direct:
	$(call equivalence,bbrx_lane,$(EQUIV_FINAL_bbrx_lane),$(EQUIV_BUILD)/bbrx_lane.final_direct)
	$(call equivalence_passed,$(EQUIV_BUILD)/bbrx_lane.final_direct)

equiv-top-final-direct:
	$(call equivalence,bbrx_top,$(EQUIV_FINAL_bbrx_top),$(EQUIV_BUILD)/bbrx_top.final_direct)
	$(call equivalence_passed,$(EQUIV_BUILD)/bbrx_top.final_direct)

# ===========================================================================
# Check of the check
# ===========================================================================
# The first two-input NAND of the lane netlist becomes a NOR in a copy.
# Only exit 1 (not equivalent) counts, since a refused job or no answer
# would also fail without showing that the check sees the change.

EQUIV_MUTATED := $(EQUIV_BUILD)/netlists/bbrx_lane.mutated.v

.PHONY: equiv-lane-mutated
equiv-lane-mutated: $(EQUIV_DEFAULT_bbrx_lane)
	mkdir -p $(dir $(EQUIV_MUTATED))
	sed '0,/^ *sg13g2_nand2_1 /s//  sg13g2_nor2_1 /' $(or $(NETLIST),$(EQUIV_NETLIST_bbrx_lane)) > $(EQUIV_MUTATED)
	! cmp -s $(or $(NETLIST),$(EQUIV_NETLIST_bbrx_lane)) $(EQUIV_MUTATED)
	$(call equivalence,bbrx_lane,$(EQUIV_MUTATED),$(EQUIV_BUILD)/bbrx_lane.mutated)
	test "$$(cat $(EQUIV_BUILD)/bbrx_lane.mutated/status)" = 1 \
	  || { echo "equivalence: the changed netlist was not found different"; exit 1; }
	echo "equivalence: the changed netlist fails, as it must"

# The same against the synthesized netlist: the first two-input AND of the
# lane's final netlist becomes an OR.
EQUIV_FINAL_MUTATED := $(EQUIV_BUILD)/netlists/bbrx_lane.final_mutated.v

.PHONY: equiv-lane-final-mutated
equiv-lane-final-mutated:
	mkdir -p $(dir $(EQUIV_FINAL_MUTATED))
	sed '0,/^ *sg13g2_and2_1 /s//  sg13g2_or2_1 /' $(EQUIV_FINAL_bbrx_lane) > $(EQUIV_FINAL_MUTATED)
	! cmp -s $(EQUIV_FINAL_bbrx_lane) $(EQUIV_FINAL_MUTATED)
	$(call equivalence,bbrx_lane,$(EQUIV_FINAL_MUTATED),$(EQUIV_BUILD)/bbrx_lane.final_mutated,$(EQUIV_NETLIST_bbrx_lane))
	test "$$(cat $(EQUIV_BUILD)/bbrx_lane.final_mutated/status)" = 1 \
	  || { echo "equivalence: the changed final netlist was not found different"; exit 1; }
	echo "equivalence: the changed final netlist fails, as it must"

# ===========================================================================
# Four-state reset check
# ===========================================================================

include tools/poppy_reset_check.mk

.DEFAULT_GOAL := $(equiv_default_goal)
