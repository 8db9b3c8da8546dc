# ---------------------------------------------------------------------------
# handoff.mk : integration views of lane and top, and their checks
# ---------------------------------------------------------------------------
# Included by the Makefile. Every view is made from the files that the
# sign-off configurations name, so a later build that moves them moves the
# views with it.

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work

# ===========================================================================
# Signed-off files
# ===========================================================================

handoff_file = $(or $(shell python3 scripts/handoff_files.py signoff/$(1).toml $(2)),$(error signoff/$(1).toml names no $(2)))

HANDOFF_DEF_bbrx_lane := $(call handoff_file,bbrx_lane,files.def)
HANDOFF_GDS_bbrx_lane := $(call handoff_file,bbrx_lane,files.gds)
HANDOFF_DEF_bbrx_top  := $(call handoff_file,bbrx_top,files.def)
HANDOFF_GDS_bbrx_top  := $(call handoff_file,bbrx_top,files.gds)
HANDOFF_LANE_LEF      := $(call handoff_file,bbrx_top,macro.bbrx_lane.lef)

HANDOFF_LEFS_bbrx_lane = $(TECH_LEF) $(CELL_LEF) $(LANE_SRAM_LEF)
HANDOFF_LEFS_bbrx_top  = $(TECH_LEF) $(CELL_LEF) $(HANDOFF_LANE_LEF)

HANDOFF_LEVELS  := bbrx_lane bbrx_top
HANDOFF_CORNERS := slow typ fast
HANDOFF_RC      := min nom max

# Extraction corner behind each timing corner
rc_of_slow := max
rc_of_typ  := nom
rc_of_fast := min

# The layout flow's rules at every corner, with capacitance 12% down and up
# at the minimum and maximum corners as the sign-off reads them. The kit's
# own min, nom and max rules give 2.4 to 3 times the capacitance with this
# extractor and match neither the flow nor the sign-off. HANDOFF_RC_MODEL =
# kit extracts with them instead, for flat-timing-kit-rc.
HANDOFF_RC_MODEL ?= flow
RC_RULES         := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
KIT_RC_DIR       := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
rc_scale_min     := 0.88
rc_scale_nom     := 1.0
rc_scale_max     := 1.12
rc_rules = $(if $(filter kit,$(HANDOFF_RC_MODEL)),$(KIT_RC_DIR)/ihp-sg13g2.$(1).magic.rules,$(RC_RULES))
rc_scale = $(if $(filter kit,$(HANDOFF_RC_MODEL)),1.0,$(rc_scale_$(1)))

L := $(HANDOFF_DIR)/bbrx_lane
T := $(HANDOFF_DIR)/bbrx_top

HANDOFF_VIEWS = $(foreach level,$(HANDOFF_LEVELS), \
  $(HANDOFF_DIR)/$(level)/$(level).gds \
  $(HANDOFF_DIR)/$(level)/$(level).lef \
  $(HANDOFF_DIR)/$(level)/$(level).v \
  $(foreach rc,$(HANDOFF_RC),$(HANDOFF_DIR)/$(level)/$(level)_$(rc).spef) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)/$(level)_$(corner).lib) \
  $(foreach mode,func shift,$(HANDOFF_DIR)/$(level)/$(level).$(mode).sdc))

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) > $(HANDOFF_DIR)/MANIFEST.txt
	cat $(HANDOFF_DIR)/MANIFEST.txt

# ===========================================================================
# GDS
# ===========================================================================
# The file that sign-off read, copied whole. At the top it already holds
# the lanes, their SRAMs and every standard cell.

$(L)/bbrx_lane.gds: $(HANDOFF_GDS_bbrx_lane)
	mkdir -p $(@D)
	cp $< $@

$(T)/bbrx_top.gds: $(HANDOFF_GDS_bbrx_top)
	mkdir -p $(@D)
	cp $< $@

# ===========================================================================
# LEF abstract and netlists
# ===========================================================================

layout_env = HANDOFF_LEVEL=$(1) HANDOFF_DEF=$(HANDOFF_DEF_$(1)) HANDOFF_LEFS="$(HANDOFF_LEFS_$(1))" HANDOFF_OUT=$(HANDOFF_DIR)/$(1)

define handoff_views_rule
$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v &: $(HANDOFF_DEF_$(1)) $(if $(filter bbrx_top,$(1)),$(HANDOFF_LANE_LEF)) scripts/handoff_layout.tcl
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)
	$$(call pnr_script,scripts/handoff_layout.tcl,$(HANDOFF_WORK)/$(1).views.log,$$(call layout_env,$(1)) HANDOFF_STEP=views)

$(HANDOFF_WORK)/$(1)_model.v: $(HANDOFF_DIR)/$(1)/$(1).v scripts/handoff_wrapper.py
	python3 scripts/handoff_wrapper.py $$< $(1) $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_views_rule,$(level))))

# ===========================================================================
# Parasitics
# ===========================================================================
# One session for each extraction corner (min, nom, max).

define handoff_spef_rule
$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef: $(HANDOFF_DEF_$(1)) $(if $(filter bbrx_top,$(1)),$(HANDOFF_LANE_LEF)) scripts/handoff_layout.tcl
	mkdir -p $$(@D) $(HANDOFF_WORK)
	$$(call pnr_script,scripts/handoff_layout.tcl,$(HANDOFF_WORK)/$(1).spef_$(2).log,$$(call layout_env,$(1)) \
	  HANDOFF_STEP=spef HANDOFF_RC_RULES=$(call rc_rules,$(2)) HANDOFF_RC_SCALE=$(call rc_scale,$(2)) HANDOFF_SPEF=$$@)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach rc,$(HANDOFF_RC),$(eval $(call handoff_spef_rule,$(level),$(rc)))))

# ===========================================================================
# Timing models
# ===========================================================================
# One session for each corner, with that corner's libraries and the
# parasitics of its extraction corner. The top is read flat, each lane from
# the lane's own hand-off netlist and parasitics.

timing_env = HANDOFF_LEVEL=$(1) HANDOFF_LINK=$(1) HANDOFF_CORNER=$(2) HANDOFF_WORK=$(HANDOFF_WORK)/$(1) \
  PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR)

# Netlists and parasitics of one level at one corner, the top with its lanes
flat_env_bbrx_lane = HANDOFF_NETLISTS="$(L)/bbrx_lane.v" HANDOFF_SPEFS="- $(L)/bbrx_lane_$(rc_of_$(1)).spef"
flat_env_bbrx_top  = HANDOFF_NETLISTS="$(L)/bbrx_lane.v $(T)/bbrx_top.v" \
  HANDOFF_SPEFS="- $(T)/bbrx_top_$(rc_of_$(1)).spef $(foreach lane,0 1 2 3,u_lane$(lane) $(L)/bbrx_lane_$(rc_of_$(1)).spef)"
flat_inputs_bbrx_lane = $(L)/bbrx_lane.v $(L)/bbrx_lane_$(rc_of_$(1)).spef
flat_inputs_bbrx_top  = $(T)/bbrx_top.v $(T)/bbrx_top_$(rc_of_$(1)).spef $(call flat_inputs_bbrx_lane,$(1))
TIMING_SCRIPTS = scripts/handoff_timing.tcl scripts/handoff_sdc_copy.tcl

define handoff_liberty_rule
$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib: $(call flat_inputs_$(1),$(2)) constraints/$(1).func.sdc $(TIMING_SCRIPTS)
	$$(call pnr_script,scripts/handoff_timing.tcl,$(HANDOFF_WORK)/$(1).liberty_$(2).log,$$(call timing_env,$(1),$(2)) \
	  $$(call flat_env_$(1),$(2)) HANDOFF_STEP=model HANDOFF_SDC=constraints/$(1).func.sdc HANDOFF_REPORT=$$@)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty_rule,$(level),$(corner)))))

# ===========================================================================
# Boundary SDC
# ===========================================================================
# The level's own SDC of each mode, read flat, gives the mean clock arrival
# at the port registers at the slow and the fast corner, and the boundary
# SDC counts each budget from the clock at the block's pin.

HANDOFF_MODES := func shift

define handoff_arrival_rule
$(HANDOFF_WORK)/$(1).arrival_$(2)_$(3).tsv: $(call flat_inputs_$(1),$(3)) constraints/$(1).$(2).sdc $(TIMING_SCRIPTS)
	mkdir -p $$(@D)
	$$(call pnr_script,scripts/handoff_timing.tcl,$$(@:.tsv=.log),$$(call timing_env,$(1),$(3)) \
	  $$(call flat_env_$(1),$(3)) HANDOFF_STEP=arrival HANDOFF_SDC=constraints/$(1).$(2).sdc HANDOFF_REPORT=$$@)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,slow fast,$(eval $(call handoff_arrival_rule,$(level),$(mode),$(corner))))))

# The lane's shift SDC also carries the lane's clock window.
handoff_window_bbrx_lane_shift := $(CLOCK_WINDOW)

define handoff_sdc_rule
$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc: constraints/$(1).$(2).sdc $(HANDOFF_WORK)/$(1).arrival_$(2)_slow.tsv \
                                   $(HANDOFF_WORK)/$(1).arrival_$(2)_fast.tsv scripts/handoff_sdc.py $(handoff_window_$(1)_$(2))
	python3 scripts/handoff_sdc.py $(if $(handoff_window_$(1)_$(2)),--clock-window $(handoff_window_$(1)_$(2))) $$(wordlist 1,3,$$^) $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))

# ===========================================================================
# Checks
# ===========================================================================

.PHONY: handoff-check handoff-check-lef handoff-check-liberty handoff-check-netlist handoff-check-gds
handoff-check: handoff-check-gds handoff-check-lef handoff-check-liberty handoff-check-netlist

# ---------------------------------------------------------------------------
# Liberty against flat timing
# ---------------------------------------------------------------------------
# Every port's worst setup and hold slack under the boundary SDC, timed once
# on the routed netlists with their parasitics and once through the model
# alone, at each corner.

LIBERTY_TOLERANCE ?= 0.05

# The models time the reset ports as checks against the clock, while the
# SDC bounds them with the clock latency left out, so the two differ by the
# latency. Their figures are still printed.
LIBERTY_WAIVED = rst_rf_n,rst_lc_n

define handoff_ports_rule
$(HANDOFF_WORK)/$(1).ports_flat_$(2).tsv: $(call flat_inputs_$(1),$(2)) $(HANDOFF_DIR)/$(1)/$(1).func.sdc $(TIMING_SCRIPTS)
	$$(call pnr_script,scripts/handoff_timing.tcl,$$(@:.tsv=.log),$$(call timing_env,$(1),$(2)) \
	  $$(call flat_env_$(1),$(2)) HANDOFF_STEP=ports HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1).func.sdc HANDOFF_REPORT=$$@)

$(HANDOFF_WORK)/$(1).ports_model_$(2).tsv: $(HANDOFF_DIR)/$(1)/$(1)_$(2).lib $(HANDOFF_WORK)/$(1)_model.v \
                                         $(HANDOFF_DIR)/$(1)/$(1).func.sdc $(TIMING_SCRIPTS)
	$$(call pnr_script,scripts/handoff_timing.tcl,$$(@:.tsv=.log),$$(call timing_env,$(1),$(2)) HANDOFF_LINK=$(1)_model \
	  HANDOFF_MODELS=$$< HANDOFF_NETLISTS=$(HANDOFF_WORK)/$(1)_model.v HANDOFF_STEP=ports \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1).func.sdc HANDOFF_REPORT=$$@)

handoff-check-liberty: $(HANDOFF_WORK)/$(1).ports_flat_$(2).tsv $(HANDOFF_WORK)/$(1).ports_model_$(2).tsv
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_ports_rule,$(level),$(corner)))))

handoff-check-liberty:
	status=0; for level in $(HANDOFF_LEVELS); do for corner in $(HANDOFF_CORNERS); do \
	  python3 scripts/handoff_compare.py --tolerance $(LIBERTY_TOLERANCE) --waive $(LIBERTY_WAIVED) \
	    $(HANDOFF_WORK)/$$level.ports_flat_$$corner.tsv $(HANDOFF_WORK)/$$level.ports_model_$$corner.tsv || status=1; \
	done; done; exit $$status

# ---------------------------------------------------------------------------
# LEF pins against the routed DEF
# ---------------------------------------------------------------------------

supply_layer = $(call handoff_file,$(1).limits,routing.top_supply_layer)

handoff-check-lef: $(L)/bbrx_lane.lef $(T)/bbrx_top.lef
	status=0; for level in $(HANDOFF_LEVELS); do \
	  case $$level in bbrx_lane) def=$(HANDOFF_DEF_bbrx_lane); layer=$(call supply_layer,bbrx_lane);; \
	                  bbrx_top)  def=$(HANDOFF_DEF_bbrx_top);  layer=$(call supply_layer,bbrx_top);; esac; \
	  python3 scripts/handoff_check_lef.py $(HANDOFF_DIR)/$$level/$$level.lef $$def --supply-layer $$layer --sides || status=1; \
	done; exit $$status

# ---------------------------------------------------------------------------
# GDS against the signed-off file
# ---------------------------------------------------------------------------

handoff-check-gds: $(L)/bbrx_lane.gds $(T)/bbrx_top.gds
	python3 scripts/handoff_check_gds.py $(L)/bbrx_lane.gds $(HANDOFF_GDS_bbrx_lane)
	python3 scripts/handoff_check_gds.py $(T)/bbrx_top.gds $(HANDOFF_GDS_bbrx_top)

# ---------------------------------------------------------------------------
# Netlists against the RTL
# ---------------------------------------------------------------------------

# Each hand-off netlist is proved against its level's synthesized netlist,
# which equiv-lane and equiv-top prove against the RTL.
handoff-check-netlist: EQUIV_THREADS = $(FLOW_THREADS)
handoff-check-netlist: $(L)/bbrx_lane.v $(T)/bbrx_top.v equiv-lane equiv-top
	$(call equivalence,bbrx_lane,$(L)/bbrx_lane.v,$(EQUIV_BUILD)/handoff_bbrx_lane,$(EQUIV_NETLIST_bbrx_lane))
	$(call equivalence_passed,$(EQUIV_BUILD)/handoff_bbrx_lane)
	$(call equivalence,bbrx_top,$(T)/bbrx_top.v,$(EQUIV_BUILD)/handoff_bbrx_top,$(EQUIV_NETLIST_bbrx_top))
	$(call equivalence_passed,$(EQUIV_BUILD)/handoff_bbrx_top)

# ===========================================================================
# Checks of the checks
# ===========================================================================
# Each check must fail on a bad input: a lane pin moved by 0.1 um in a copy
# of the abstract, the slow model compared with fast flat timing (what a
# session with several corners loaded gives), a GDS with one byte added,
# and a netlist with one gate changed.

.PHONY: handoff-check-broken
handoff-check-broken: $(L)/bbrx_lane.lef $(L)/bbrx_lane.gds handoff-check-liberty
	awk '!moved && /^  PIN / && !/VDD|VSS/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 0.1; $$4 += 0.1; pin = 0; moved = 1 } { print }' \
	  $(L)/bbrx_lane.lef > $(HANDOFF_WORK)/broken.lef
	! cmp -s $(L)/bbrx_lane.lef $(HANDOFF_WORK)/broken.lef
	! python3 scripts/handoff_check_lef.py $(HANDOFF_WORK)/broken.lef $(HANDOFF_DEF_bbrx_lane) \
	  --supply-layer $(call supply_layer,bbrx_lane)
	! python3 scripts/handoff_compare.py --tolerance $(LIBERTY_TOLERANCE) \
	  $(HANDOFF_WORK)/bbrx_top.ports_flat_fast.tsv $(HANDOFF_WORK)/bbrx_top.ports_model_slow.tsv
	{ cat $(L)/bbrx_lane.gds; printf x; } > $(HANDOFF_WORK)/broken.gds
	! python3 scripts/handoff_check_gds.py $(HANDOFF_WORK)/broken.gds $(HANDOFF_GDS_bbrx_lane)
	$(MAKE) --no-print-directory equiv-lane-mutated NETLIST=$(L)/bbrx_lane.v EQUIV_THREADS=$(FLOW_THREADS)
	echo "handoff checks: every bad input fails, as it must"
