# ---------------------------------------------------------------------------
# Makefile : build of the BBRX receive baseband
# ---------------------------------------------------------------------------
# Tool command lines stand in tools/tools.mk (see tools/README.rst).

SHELL        := /bin/bash
.DELETE_ON_ERROR:

FLOW_BUILD   ?= build/flow
FLOW_THREADS ?= 6

PLATFORM_DIR    := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SIGNOFF_SDC_DIR := /opt/signoff

include tools/tools.mk
include tools/equivalence.mk
include tools/gating_equivalence.mk
include tools/scan.mk

# ===========================================================================
# Libraries
# ===========================================================================

TECH_LEF      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF      := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

LANE_MACROS   := RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
LANE_SRAM_LEF := $(foreach m,$(LANE_MACROS),$(SRAM_DIR)/lef/$(m).lef)
LANE_SRAM_LIB := $(foreach m,$(LANE_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
LANE_SRAM_FAST_LIB := $(foreach m,$(LANE_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

FILE_LIST_bbrx_lane ?= rtl/bbrx_lane.f
FILE_LIST_bbrx_top  ?= rtl/bbrx_top.f
RTL_SOURCES := $(wildcard rtl/*.sv rtl/*.f) $(FILE_LIST_bbrx_lane) $(FILE_LIST_bbrx_top)

LANE := $(FLOW_BUILD)/bbrx_lane
TOP  := $(FLOW_BUILD)/bbrx_top
LANE_RESULTS := $(LANE)/orfs/results/ihp-sg13g2/bbrx_lane/base
TOP_RESULTS  := $(TOP)/orfs/results/ihp-sg13g2/bbrx_top/base

.PHONY: all synth place views timing check images early layout
all: place

# Lane to GDS and its ECO, its views from the ECO's result, then the top to
# GDS and its ECO. Each step is its own make call, so that the views see the
# lane as the ECO left it. The layouts repeat exactly only at one thread
# count, so the released layouts, CI's and any rebuild are all made at
# LAYOUT_THREADS.
LAYOUT_THREADS := 8

.PHONY: layout-lane layout-top
layout:
	$(MAKE) layout-lane
	$(MAKE) layout-top
layout-lane:
	$(MAKE) place-lane final-lane eco-lane FLOW_THREADS=$(LAYOUT_THREADS)
layout-top:
	$(MAKE) views FLOW_THREADS=$(LAYOUT_THREADS)
	$(MAKE) place-top final-top eco-top FLOW_THREADS=$(LAYOUT_THREADS)

# ===========================================================================
# Synthesis
# ===========================================================================

.PHONY: synth-lane synth-top
synth: synth-lane synth-top
synth-lane: $(LANE)/synth/bbrx_lane.v
synth-top: $(TOP)/synth/bbrx_top.v

$(LANE)/synth/bbrx_lane.v: $(RTL_SOURCES) constraints/bbrx_lane.func.sdc tools/synth.tcl
	$(call synthesize,bbrx_lane,,$(CELL_SLOW_LIB) $(LANE_SRAM_LIB),$(TECH_LEF) $(CELL_LEF) $(LANE_SRAM_LEF))

# The lane is a hardened block here, so the top is built around its ports.
$(TOP)/synth/bbrx_top.v: $(RTL_SOURCES) constraints/bbrx_top.func.sdc tools/synth.tcl
	$(call synthesize,bbrx_top,bbrx_lane,$(CELL_SLOW_LIB),$(TECH_LEF) $(CELL_LEF))

# ===========================================================================
# Floorplan and placement
# ===========================================================================
# Each level is handed to the flow as its synthesized netlist and functional
# SDC. A change of netlist, constraints or layout scripts restarts the level
# from its floorplan; otherwise each stage reruns only when its inputs change.

LANE_LAYOUT_INPUTS := flow/bbrx_lane.mk flow/common.mk $(wildcard flow/*.tcl) scripts/floorplan.py
TOP_LAYOUT_INPUTS  := flow/bbrx_top.mk flow/common.mk $(wildcard flow/*.tcl) scripts/floorplan.py

# The top's netlist sets the lane's width through the strip it needs.
$(LANE_RESULTS)/1_2_yosys.v: $(LANE)/synth/bbrx_lane.v $(TOP)/synth/bbrx_top.v constraints/bbrx_lane.func.sdc $(LANE_LAYOUT_INPUTS)
	mkdir -p $(LANE_RESULTS)
	cp $(LANE)/synth/bbrx_lane.v $@
	cp constraints/bbrx_lane.func.sdc $(LANE_RESULTS)/1_2_yosys.sdc
	rm -f $(LANE_RESULTS)/1_synth.odb
	python3 scripts/floorplan.py lane --netlist $@ --lef $(LANE_SRAM_LEF) --top-netlist $(TOP)/synth/bbrx_top.v --out $(LANE)/floorplan

$(TOP_RESULTS)/1_2_yosys.v: $(TOP)/synth/bbrx_top.v constraints/bbrx_top.func.sdc $(TOP_LAYOUT_INPUTS) $(LANE)/views/bbrx_lane.lef
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth/bbrx_top.v $@
	cp constraints/bbrx_top.func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	rm -f $(TOP_RESULTS)/1_synth.odb
	python3 scripts/floorplan.py top --netlist $@ --lane-lef $(LANE)/views/bbrx_lane.lef --out $(TOP)/floorplan

.PHONY: place-lane place-top floorplan-lane floorplan-top
place: place-lane place-top
floorplan-lane: $(LANE_RESULTS)/1_2_yosys.v
	$(call layout,bbrx_lane,floorplan)
place-lane: $(LANE_RESULTS)/1_2_yosys.v
	$(call layout,bbrx_lane,place)
	$(call pnr_script,scripts/write_def.tcl,$(LANE)/write_def.log,DEF_DB=$(LANE_RESULTS)/3_place.odb DEF_OUT=$(LANE)/bbrx_lane.placed.def)
floorplan-top: $(TOP_RESULTS)/1_2_yosys.v
	$(call layout,bbrx_top,floorplan)
place-top: $(TOP_RESULTS)/1_2_yosys.v
	$(call layout,bbrx_top,place)
	$(call pnr_script,scripts/write_def.tcl,$(TOP)/write_def.log,DEF_DB=$(TOP_RESULTS)/3_place.odb DEF_OUT=$(TOP)/bbrx_top.placed.def)

# ===========================================================================
# Clock tree, routing and final views
# ===========================================================================

.PHONY: cts-lane route-lane final-lane cts-top route-top final-top
cts-lane: $(LANE_RESULTS)/1_2_yosys.v
	$(call layout,bbrx_lane,cts)
route-lane: $(LANE_RESULTS)/1_2_yosys.v
	$(call layout,bbrx_lane,route)
final-lane: $(LANE_RESULTS)/1_2_yosys.v
	$(call layout,bbrx_lane,finish)
cts-top: $(TOP_RESULTS)/1_2_yosys.v
	$(call layout,bbrx_top,cts)
route-top: $(TOP_RESULTS)/1_2_yosys.v
	$(call layout,bbrx_top,route)
final-top: $(TOP_RESULTS)/1_2_yosys.v
	$(call layout,bbrx_top,finish)

# ===========================================================================
# ECO on the routed database
# ===========================================================================
# The ECO repairs slack and design rules on each level's routed database and
# writes its result as the flow variant "eco". Everything after it (the lane's
# views, the top, the checks and sign-off) reads that result.

LANE_ECO := $(LANE)/orfs/results/ihp-sg13g2/bbrx_lane/eco
TOP_ECO  := $(TOP)/orfs/results/ihp-sg13g2/bbrx_top/eco

ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN  ?= 0.03
ECO_CAP_MARGIN   ?= 12
ECO_FILL_CELLS   := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
ECO_SCRIPTS      := flow/eco.tcl flow/eco_timing.tcl flow/fastroute.tcl scripts/eco_record.py $(wildcard flow/*.eco.sdc) \
                    constraints/bbrx_lane.clock_window.tcl

LANE_SLOW_LIBS := $(LANE_SRAM_LIB)
LANE_FAST_LIBS := $(LANE_SRAM_FAST_LIB)
TOP_SLOW_LIBS  := $(LANE)/views/bbrx_lane_slow.lib
TOP_FAST_LIBS  := $(LANE)/views/bbrx_lane_fast.lib

# $(call eco_timing,LEVEL,DB_DIR,MODE,CORNER,LIBS,OUT) measures one corner and
# mode of a routed database in a session of its own.
eco_timing = $(call pnr_script,flow/eco_timing.tcl,$(basename $(6)).log,\
  PLATFORM_DIR=$(PLATFORM_DIR) ECO_CORNER=$(4) ECO_LIBS="$(5)" ECO_DB=$(2)/6_final.odb \
  ECO_SPEF=$(2)/6_final.spef ECO_SDC=constraints/$(1).$(3).sdc ECO_EXTRA_SDC="$(call eco_extra_sdc,$(1),$(3))" \
  ECO_TIMING_OUT=$(6))

# A level's own additions to one mode's SDC for the ECO, where it has them
eco_extra_sdc = $(wildcard flow/$(1).$(2).eco.sdc)

# $(call eco_timings,LEVEL,DB_DIR,SLOW_LIBS,FAST_LIBS,PREFIX) for both modes
# at both corners
define eco_timings
	$(call eco_timing,$(1),$(2),func,slow,$(3),$(5).func.slow.txt)
	$(call eco_timing,$(1),$(2),func,fast,$(4),$(5).func.fast.txt)
	$(call eco_timing,$(1),$(2),shift,slow,$(3),$(5).shift.slow.txt)
	$(call eco_timing,$(1),$(2),shift,fast,$(4),$(5).shift.fast.txt)
endef

# $(call eco,LEVEL,FROM_DIR,VARIANT,SLOW_LIBS,FAST_LIBS) runs the ECO on
# FROM_DIR/6_final.odb into the flow variant VARIANT, and writes its record
# to $(FLOW_BUILD)/LEVEL/VARIANT/eco.rpt.
define eco
	rm -rf $(FLOW_BUILD)/$(1)/$(3) $(FLOW_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/$(3)
	mkdir -p $(FLOW_BUILD)/$(1)/$(3) $(FLOW_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/$(3) \
	  $(FLOW_BUILD)/$(1)/orfs/logs/ihp-sg13g2/$(1)/$(3)
	$(call eco_timings,$(1),$(2),$(4),$(5),$(FLOW_BUILD)/$(1)/$(3)/before)
	$(call pnr_script,flow/eco.tcl,$(FLOW_BUILD)/$(1)/$(3)/eco.log,\
	  PLATFORM_DIR=$(PLATFORM_DIR) ECO_DB=$(2)/6_final.odb ECO_SPEF=$(2)/6_final.spef \
	  ECO_MODE=func ECO_SDC=constraints/$(1).func.sdc ECO_EXTRA_SDC="$(call eco_extra_sdc,$(1),func)" \
	  ECO_SLOW_LIBS="$(4)" ECO_FAST_LIBS="$(5)" \
	  ECO_ROUTING_TCL=flow/fastroute.tcl ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  ECO_OUT=$(FLOW_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/$(3) ECO_WORK=$(FLOW_BUILD)/$(1)/$(3) \
	  ECO_MEASURED=$(FLOW_BUILD)/$(1)/$(3))
	mkdir -p $(FLOW_BUILD)/$(1)/$(3)/shift
	$(call pnr_script,flow/eco.tcl,$(FLOW_BUILD)/$(1)/$(3)/shift/eco.log,\
	  PLATFORM_DIR=$(PLATFORM_DIR) ECO_DB=$(FLOW_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/$(3)/6_final.odb \
	  ECO_SPEF=$(FLOW_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/$(3)/6_final.spef \
	  ECO_MODE=shift ECO_SDC=constraints/$(1).shift.sdc ECO_EXTRA_SDC="$(call eco_extra_sdc,$(1),shift)" \
	  ECO_SLOW_LIBS="$(4)" ECO_FAST_LIBS="$(5)" \
	  ECO_ROUTING_TCL=flow/fastroute.tcl ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  ECO_OUT=$(FLOW_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/$(3) ECO_WORK=$(FLOW_BUILD)/$(1)/$(3)/shift \
	  ECO_MEASURED=$(FLOW_BUILD)/$(1)/$(3))
	$(call layout,$(1),FLOW_VARIANT=$(3) do-gds) > $(FLOW_BUILD)/$(1)/$(3)/gds.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/$(3)/gds.log; exit 1; }
	$(call eco_timings,$(1),$(FLOW_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/$(3),$(4),$(5),$(FLOW_BUILD)/$(1)/$(3)/after)
	python3 scripts/eco_record.py $(1) $(FLOW_BUILD)/$(1)/$(3) --database $(2)/6_final.odb \
	  --result $(FLOW_BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/$(3)/6_final.odb \
	  --setup-margin $(ECO_SETUP_MARGIN) --hold-margin $(ECO_HOLD_MARGIN)
endef

.PHONY: eco-lane eco-top
eco-lane: $(LANE)/eco/eco.rpt
eco-top: $(TOP)/eco/eco.rpt

$(LANE)/eco/eco.rpt: $(LANE_RESULTS)/6_final.odb $(ECO_SCRIPTS) constraints/bbrx_lane.func.sdc constraints/bbrx_lane.shift.sdc
	$(call eco,bbrx_lane,$(LANE_RESULTS),eco,$(LANE_SLOW_LIBS),$(LANE_FAST_LIBS))

$(TOP)/eco/eco.rpt: $(TOP_RESULTS)/6_final.odb $(ECO_SCRIPTS) constraints/bbrx_top.func.sdc constraints/bbrx_top.shift.sdc
	$(call eco,bbrx_top,$(TOP_RESULTS),eco,$(TOP_SLOW_LIBS),$(TOP_FAST_LIBS))

# ===========================================================================
# Check of the ECO
# ===========================================================================
# The routed lane without its hold buffers must miss hold at the fast corner,
# and the ECO must put buffers back and leave no miss and no violation.

ECO_CHECK_IN := $(LANE)/eco_check_in

.PHONY: eco-check-lane
eco-check-lane: $(LANE_RESULTS)/6_final.odb
	rm -rf $(ECO_CHECK_IN)
	mkdir -p $(ECO_CHECK_IN)
	$(call pnr_script,tests/eco/remove_hold_buffers.tcl,$(ECO_CHECK_IN)/remove.log,\
	  PLATFORM_DIR=$(PLATFORM_DIR) BREAK_DB=$< BREAK_OUT=$(ECO_CHECK_IN) \
	  BREAK_SLOW_LIBS="$(LANE_SLOW_LIBS)" BREAK_FAST_LIBS="$(LANE_FAST_LIBS)" \
	  BREAK_ROUTING_TCL=flow/fastroute.tcl BREAK_FILL_CELLS="$(ECO_FILL_CELLS)")
	$(call eco,bbrx_lane,$(ECO_CHECK_IN),eco_check,$(LANE_SLOW_LIBS),$(LANE_FAST_LIBS))
	awk '$$1 == "func" && $$2 == "fast" && $$5 < 0 {miss = 1} END {exit !miss}' $(LANE)/eco_check/eco.rpt \
	  || { echo "eco check: the lane without hold buffers did not miss hold"; exit 1; }
	grep -q "^Repaired .*hold" $(LANE)/eco_check/eco.rpt
	grep -Eq "^Cells added +[1-9]" $(LANE)/eco_check/eco.rpt
	grep -q "^ECO CLEAN" $(LANE)/eco_check/eco.rpt \
	  || { echo "eco check: misses or violations left after the ECO"; exit 1; }
	echo "eco check: the hold misses were repaired, as they must be"

# ===========================================================================
# Lane views for the top
# ===========================================================================
# One session per corner, since a view written with several corners loaded
# takes the slow corner's clock-to-output at the fast corner too.

# The views come from the lane's ECO result once it exists, else from its
# placement.
LANE_VIEW_DB   ?= $(firstword $(wildcard $(LANE_ECO)/6_final.odb) $(LANE_RESULTS)/3_place.odb)
LANE_VIEW_SPEF ?= $(if $(findstring 6_final,$(LANE_VIEW_DB)),$(LANE_ECO)/6_final.spef)

# The views carry neither the lane's input driver, which the model would
# count into every arc, nor its derates, since the top derates every arc of
# the model with its own.
views: $(LANE)/views/bbrx_lane.lef
$(LANE)/views/bbrx_lane.lef: $(LANE_VIEW_DB) scripts/lane_views.tcl constraints/bbrx_lane.func.sdc
	mkdir -p $(LANE)/views
	grep -v -e set_driving_cell -e set_timing_derate constraints/bbrx_lane.func.sdc > $(LANE)/views/bbrx_lane.view.sdc
	$(call pnr_script,scripts/lane_views.tcl,$(LANE)/views/slow.log,$(call view_env,slow,$<))
	$(call pnr_script,scripts/lane_views.tcl,$(LANE)/views/typ.log,$(call view_env,typ,$<))
	$(call pnr_script,scripts/lane_views.tcl,$(LANE)/views/fast.log,$(call view_env,fast,$<))

view_env = VIEW_CORNER=$(1) VIEW_DB=$(2) VIEW_SPEF=$(LANE_VIEW_SPEF) VIEW_DIR=$(LANE)/views PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR)

# ===========================================================================
# Timing of the placed levels
# ===========================================================================

.PHONY: timing-lane timing-top
timing: timing-lane timing-top
timing-lane:
	$(call pnr_script,scripts/report_timing.tcl,$(LANE)/timing.place.log,$(call timing_env,$(LANE_RESULTS)/3_place.odb,constraints/bbrx_lane.func.sdc,$(LANE)/timing.place.rpt,$(LANE_SRAM_LIB),$(LANE_SRAM_FAST_LIB)))
	head -12 $(LANE)/timing.place.rpt
timing-top:
	$(call pnr_script,scripts/report_timing.tcl,$(TOP)/timing.place.log,$(call timing_env,$(TOP_RESULTS)/3_place.odb,constraints/bbrx_top.func.sdc,$(TOP)/timing.place.rpt,$(LANE)/views/bbrx_lane_slow.lib,$(LANE)/views/bbrx_lane_fast.lib))
	head -12 $(TOP)/timing.place.rpt

timing_env = TIMING_DB=$(1) TIMING_SDC=$(2) TIMING_REPORT=$(3) TIMING_SLOW_LIBS="$(4)" TIMING_FAST_LIBS="$(5)" PLATFORM_DIR=$(PLATFORM_DIR)

# ===========================================================================
# Flat timing across both levels
# ===========================================================================
# Clock insertion delay, skew, crossing alignment and slack of the routed top
# with its four lanes, one run per corner and mode on one thread each. Every
# run is made (make -k), and the target fails if any of them reports a miss.

FLAT_TOP_DIR  ?= $(TOP_ECO)
FLAT_LANE_DIR ?= $(LANE_ECO)
FLAT_DIR      ?= build/clocks
FLAT_RUNS     := slow.func fast.func slow.shift fast.shift

.PHONY: flat-timing $(addprefix flat-,$(FLAT_RUNS))
flat-timing:
	mkdir -p $(FLAT_DIR)
	$(MAKE) --no-print-directory -k FLOW_THREADS=1 $(addprefix flat-,$(FLAT_RUNS)); status=$$?; \
	  for run in $(FLAT_RUNS); do echo "== $$run"; cat $(FLAT_DIR)/$$run.txt; done; exit $$status

$(addprefix flat-,$(FLAT_RUNS)): flat-%:
	$(call pnr_script,scripts/flat_timing.tcl,$(FLAT_DIR)/$*.log,$(call flat_env,$*))

flat_env = FLAT_CORNER=$(basename $(1)) FLAT_MODE=$(subst .,,$(suffix $(1))) FLAT_TOP=$(FLAT_TOP_DIR) \
           FLAT_LANE=$(FLAT_LANE_DIR) FLAT_REPORT=$(or $(2),$(FLAT_DIR))/$(1).txt

# The same runs with the hand-off's SPEF of each level, at maximum RC for
# the slow corner and minimum RC for the fast corner. The SPEF are made
# first, and a run whose SPEF is missing fails.
FLAT_RC_DIR   ?= build/clocks_rc
flat_rc_spefs  = $(T)/bbrx_top_$(rc_of_$(1)).spef $(L)/bbrx_lane_$(rc_of_$(1)).spef

.PHONY: flat-timing-rc $(addprefix flat-rc-,$(FLAT_RUNS))
flat-timing-rc:
	mkdir -p $(FLAT_RC_DIR)
	$(MAKE) --no-print-directory FLOW_THREADS=1 $(sort $(foreach corner,slow fast,$(call flat_rc_spefs,$(corner))))
	$(MAKE) --no-print-directory -k FLOW_THREADS=1 $(addprefix flat-rc-,$(FLAT_RUNS)); status=$$?; \
	  for run in $(FLAT_RUNS); do echo "== $$run"; cat $(FLAT_RC_DIR)/$$run.txt; done; exit $$status

$(addprefix flat-rc-,$(FLAT_RUNS)): flat-rc-%:
	$(call pnr_script,scripts/flat_timing.tcl,$(FLAT_RC_DIR)/$*.log,$(call flat_env,$*,$(FLAT_RC_DIR)) \
	  FLAT_TOP_SPEF=$(word 1,$(call flat_rc_spefs,$(basename $*))) FLAT_LANE_SPEF=$(word 2,$(call flat_rc_spefs,$(basename $*))))

# The same with SPEF from the kit's own min and max rules files, which the
# sign-off does not use. Its slow functional run misses setup on clk_rf
# (BBRX Clock Tree Figures, section 6.2), and the target fails.
.PHONY: flat-timing-kit-rc
flat-timing-kit-rc:
	$(MAKE) --no-print-directory flat-timing-rc HANDOFF_RC_MODEL=kit HANDOFF_DIR=build/handoff_kit FLAT_RC_DIR=build/clocks_kit_rc

# ===========================================================================
# Lane clock window in shift
# ===========================================================================
# scan_clk's arrival at each lane's clk_lc pin against its clk_lane pin,
# early and late, at both corners, with the flow's SPEF and with the
# hand-off's SPEF at maximum RC (slow) and minimum RC (fast). The target
# fails when a lane is outside the lane's clock window or a figure cannot be
# read. clock-window-narrow judges the same reports against a window below
# what the top delivers and must fail on the window alone.

CLOCK_WINDOW  := constraints/bbrx_lane.clock_window.tcl
WINDOW_DIR    ?= build/clock_window
WINDOW_RUNS   := slow.flow fast.flow slow.rc fast.rc
NARROW_WINDOW ?= 0.01
window_label   = $(basename $(1)),$(if $(filter .rc,$(suffix $(1))),$(rc_of_$(basename $(1))) RC,flow)
window_reports = $(foreach run,$(WINDOW_RUNS),"$(call window_label,$(run))=$(WINDOW_DIR)/$(run).tsv")

.PHONY: clock-window clock-window-narrow $(addprefix window-,$(WINDOW_RUNS))
clock-window:
	mkdir -p $(WINDOW_DIR)
	$(MAKE) --no-print-directory FLOW_THREADS=1 $(sort $(foreach corner,slow fast,$(call flat_rc_spefs,$(corner))))
	$(MAKE) --no-print-directory -k FLOW_THREADS=1 $(addprefix window-,$(WINDOW_RUNS))
	set -o pipefail; python3 scripts/clock_window.py --window-file $(CLOCK_WINDOW) $(window_reports) \
	  | tee $(WINDOW_DIR)/table.txt

clock-window-narrow:
	set -o pipefail; python3 scripts/clock_window.py --window-file $(CLOCK_WINDOW) --window $(NARROW_WINDOW) \
	  $(window_reports) | tee $(WINDOW_DIR)/narrow.txt; test $$? -eq 1 \
	  || { echo "clock window: the check did not fail on the $(NARROW_WINDOW) ns window alone"; exit 1; }
	echo "clock window: the $(NARROW_WINDOW) ns window fails, as it must"

$(addprefix window-,$(WINDOW_RUNS)): window-%:
	$(call pnr_script,scripts/clock_window.tcl,$(WINDOW_DIR)/$*.log,FLAT_CORNER=$(basename $*) \
	  FLAT_TOP=$(FLAT_TOP_DIR) FLAT_LANE=$(FLAT_LANE_DIR) WINDOW_REPORT=$(WINDOW_DIR)/$*.tsv \
	  $(if $(filter .rc,$(suffix $*)),FLAT_TOP_SPEF=$(word 1,$(call flat_rc_spefs,$(basename $*))) \
	  FLAT_LANE_SPEF=$(word 2,$(call flat_rc_spefs,$(basename $*)))))

# ===========================================================================
# Checks and pictures
# ===========================================================================

.PHONY: check-lane check-top
check: check-lane check-top
check-lane:
	python3 scripts/check_floorplan.py lane $(LANE)/bbrx_lane.placed.def --lef $(TECH_LEF) $(LANE_SRAM_LEF)
check-top:
	python3 scripts/check_floorplan.py top $(TOP)/bbrx_top.placed.def --lef $(TECH_LEF) $(LANE)/views/bbrx_lane.lef

# The same checks on the ECO's results, with utilization against its routed
# target.
.PHONY: check-routed check-routed-lane check-routed-top
check-routed: check-routed-lane check-routed-top
check-routed-lane:
	python3 scripts/check_floorplan.py lane $(LANE_ECO)/6_final.def --routed --lef $(TECH_LEF) $(LANE_SRAM_LEF)
check-routed-top:
	python3 scripts/check_floorplan.py top $(TOP_ECO)/6_final.def --routed --lef $(TECH_LEF) $(LANE)/views/bbrx_lane.lef

# The check must fail on a lane whose lower payload SRAM is turned by 90
# degrees, which would put its Metal4 supply pins across the Metal5 straps.
.PHONY: check-lane-rotated
check-lane-rotated:
	sed -E '/RM_IHPSG13_2P_256x32/{s/\) (FS|N) ;/) E ;/}' $(LANE)/bbrx_lane.placed.def > $(LANE)/bbrx_lane.rotated.def
	! python3 scripts/check_floorplan.py lane $(LANE)/bbrx_lane.rotated.def --lef $(TECH_LEF) $(LANE_SRAM_LEF)

# OpenROAD's offscreen save_image writes no file on this machine
# (GUI-0078), so KLayout draws the pictures.
images: $(LANE)/bbrx_lane.placed.png $(TOP)/bbrx_top.placed.png
%.placed.png: %.placed.def scripts/save_image.py
	klayout -zz -r scripts/save_image.py -rd def=$< -rd png=$@ \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(LANE_SRAM_LEF) $(wildcard $(LANE)/views/bbrx_lane.lef)" \
	  > $*.image.log 2>&1 || { tail -20 $*.image.log; exit 1; }

EARLY_JOBS ?= 2

.PHONY: early-lane early-top
early: early-lane early-top
early-lane:
	signoff run signoff/bbrx_lane.toml --early $(LANE)/bbrx_lane.placed.def -j $(EARLY_JOBS)
early-top:
	signoff run signoff/bbrx_top.toml --early $(TOP)/bbrx_top.placed.def -j $(EARLY_JOBS)

# ===========================================================================
# Integration checks of the layout
# ===========================================================================
# Unconstrained endpoints, constraints that match nothing, illegal macros,
# unconnected supply pins, unrouted nets, router violations and negative
# slack, judged against the project's pending list.

# At the route stage the checks read the ECO's result and its final
# design-rule check.
CHECK_STAGE ?= place
check_db     = $(if $(filter route,$(CHECK_STAGE)),$(2)/6_final.odb,$(1)/3_place.odb)

.PHONY: flow-check-lane flow-check-top
flow-check-lane:
	$(call pnr_script,scripts/flow_check.tcl,$(LANE)/flow_check.log,\
	  PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$(call check_db,$(LANE_RESULTS),$(LANE_ECO)) CHECK_SDC=$(LANE_RESULTS)/1_2_yosys.sdc \
	  CHECK_STAGE=$(CHECK_STAGE) CHECK_SPEF=$(LANE_ECO)/6_final.spef CHECK_REPORT=$(LANE)/flow_check.txt \
	  CHECK_SLOW_LIBS="$(LANE_SRAM_LIB)" CHECK_FAST_LIBS="$(subst slow_1p08V_125C,fast_1p32V_m55C,$(LANE_SRAM_LIB))")
	python3 scripts/flow_check.py bbrx_lane $(LANE)/flow_check.txt $(LANE)/flow_check.log --stage $(CHECK_STAGE) \
	  --drc-report $(LANE)/eco/eco_drc.rpt
flow-check-top:
	$(call pnr_script,scripts/flow_check.tcl,$(TOP)/flow_check.log,\
	  PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DB=$(call check_db,$(TOP_RESULTS),$(TOP_ECO)) CHECK_SDC=$(TOP_RESULTS)/1_2_yosys.sdc \
	  CHECK_STAGE=$(CHECK_STAGE) CHECK_SPEF=$(TOP_ECO)/6_final.spef CHECK_REPORT=$(TOP)/flow_check.txt \
	  CHECK_SLOW_LIBS="$(LANE)/views/bbrx_lane_slow.lib" CHECK_FAST_LIBS="$(LANE)/views/bbrx_lane_fast.lib")
	python3 scripts/flow_check.py bbrx_top $(TOP)/flow_check.txt $(TOP)/flow_check.log --stage $(CHECK_STAGE) \
	  --drc-report $(TOP)/eco/eco_drc.rpt

# ===========================================================================
# Scan shift through every chain
# ===========================================================================

.PHONY: scan-lane scan-top
scan-lane: SCAN_STAGE = eco/6_final
scan-lane:
	$(SCAN_SHIFT) --level lane
scan-top: SCAN_STAGE = eco/6_final
scan-top:
	$(SCAN_SHIFT) --level top

include mk/clock_tree.mk
include mk/exceptions.mk
include mk/verify.mk
include mk/handoff.mk
include mk/probes.mk
include mk/power.mk
include mk/power_table.mk
include mk/lane_ports.mk
include mk/lane_pairs.mk
include mk/adjacent.mk
include mk/survivor_checks.mk
