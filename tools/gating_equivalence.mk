# ---------------------------------------------------------------------------
# gating_equivalence.mk : clock gating proofs against release 1.2
# ---------------------------------------------------------------------------
# The targets below must not become the Makefile's default goal.
gating_default_goal := $(.DEFAULT_GOAL)

# ===========================================================================
# Settings
# ===========================================================================

GATING_BUILD   ?= build/gating
GATING_RELEASE ?= 1a13f57
GATING_GATED   ?= 98f148a
GATING_SUFFIX  := _r12
GATING_THREADS ?= 3
GATING_WALL_S  ?= 1800

# Wall time of each of the two jobs of a paired unit
GATING_JOB_S   ?= 840
GATING_LIB      = $(CELL_SLOW_LIB)

gating_comma := ,
gating_space := $(subst x,,x x)
gating_list   = $(subst $(gating_space),$(gating_comma),$(strip $(1)))

# Every module whose file release 1.3 (GATING_GATED) changed from release
# 1.2. The run stops when the two releases differ outside this list, since
# that change has no proof.
GATING_CHANGED := bbrx_access_correlator bbrx_channel_filter bbrx_channelizer \
                  bbrx_config_decode bbrx_cordic bbrx_dpsk_demod \
                  bbrx_gfsk_discriminator bbrx_halfband bbrx_lane bbrx_lane_back \
                  bbrx_lane_front bbrx_lane_gain bbrx_nco bbrx_top

# The proofs read release 1.3's RTL, extracted into the build folder. The
# changes after it are functional mends, and the run stops unless every
# clock gate instance, gate enable and register header on a gated clock of
# rtl/ is as in that release. The check of the check reads a changed copy.
GATING_TREE      := $(GATING_BUILD)/gated
GATING_RTL       ?= $(GATING_TREE)/rtl
GATING_PACKAGES  := $(GATING_RTL)/bbrx_channel_coefficients.sv
GATING_CURRENT   := $(filter-out $(GATING_PACKAGES),$(wildcard $(GATING_RTL)/*.sv))
GATING_UNCHANGED := $(filter-out $(GATING_CHANGED:%=$(GATING_RTL)/%.sv),$(GATING_CURRENT))

# ===========================================================================
# Units
# ===========================================================================
# Units proved register by register: the release's RTL against a netlist
# of the current RTL with every gate read as an enable, and the current
# RTL against the same netlist with the gates as cells.

GATING_PAIRED := bbrx_nco bbrx_halfband bbrx_channelizer bbrx_config_decode \
                 bbrx_access_correlator bbrx_lane_gain bbrx_lane_front \
                 bbrx_lane_back bbrx_lane bbrx_top

# Changed modules read flat below a unit, and boxed children, each with
# its own proof. A boxed child that gained test_mode gets it tied to 0 in
# the release copy, so that both sides have the same box pins.
GATING_FLAT_bbrx_channelizer   := bbrx_nco bbrx_halfband
GATING_BOXES_bbrx_halfband     := bbrx_halfband_rail
GATING_BOXES_bbrx_channelizer  := bbrx_halfband_rail
GATING_BOXES_bbrx_lane_front   := bbrx_channel_filter bbrx_lane_gain \
                                  bbrx_gfsk_discriminator bbrx_access_correlator
GATING_TIES_bbrx_lane_front    := $(GATING_BOXES_bbrx_lane_front)
GATING_BOXES_bbrx_lane_back    := bbrx_dpsk_demod bbrx_packet_decoder bbrx_sample_history
GATING_TIES_bbrx_lane_back     := bbrx_dpsk_demod
GATING_BOXES_bbrx_lane         := bbrx_lane_front bbrx_lane_back bbrx_payload_buffer \
                                  bbrx_record_output bbrx_lane_config
GATING_TIES_bbrx_lane          := bbrx_lane_back
GATING_BOXES_bbrx_top          := bbrx_lane bbrx_channelizer bbrx_config_decode \
                                  bbrx_clock_reset bbrx_adc_capture bbrx_dc_remove \
                                  bbrx_iq_correct bbrx_agc bbrx_crossbar bbrx_output_merge
GATING_TIES_bbrx_top           := bbrx_channelizer bbrx_config_decode

GATING_CLOCKS_bbrx_nco               := clk
GATING_CLOCKS_bbrx_halfband          := clk
GATING_CLOCKS_bbrx_channelizer       := clk_rf
GATING_CLOCKS_bbrx_config_decode     := clk_lc, clk_rf
GATING_CLOCKS_bbrx_access_correlator := clk
GATING_CLOCKS_bbrx_lane_gain         := clk
GATING_CLOCKS_bbrx_lane_front        := clk
GATING_CLOCKS_bbrx_lane_back         := clk_lane, clk_decode
GATING_CLOCKS_bbrx_lane              := clk_lane, clk_lc
GATING_CLOCKS_bbrx_top               := clk_rf, clk_lc, scan_clk

# A gate whose enable also takes the inverted reset fails the control rule,
# since the reset is an input that the release reads only as a clear. The
# rule is off for these units. Their resets leave a synchronizer of the
# same clock, so the enable is timed like any register output.
GATING_RESET_GATES := bbrx_nco bbrx_channelizer bbrx_access_correlator \
                      bbrx_lane_front bbrx_lane

GATING_CONSTANTS_bbrx_lane := test_mode: 0, scan_en: 0
GATING_CONSTANTS_bbrx_top  := test_mode: 0, scan_en: 0

# Units proved on a miter by induction, where a stage now holds its last
# sample between valid ones. Each has a script in tests/gating.
GATING_MITERS := bbrx_channel_filter bbrx_cordic_12 bbrx_cordic_8 \
                 bbrx_gfsk_discriminator bbrx_dpsk_demod

GATING_SOURCES_bbrx_channel_filter     := bbrx_channel_filter
GATING_SOURCES_bbrx_cordic_12          := bbrx_cordic
GATING_SOURCES_bbrx_cordic_8           := bbrx_cordic
GATING_SOURCES_bbrx_gfsk_discriminator := bbrx_cordic bbrx_gfsk_discriminator
GATING_SOURCES_bbrx_dpsk_demod         := bbrx_cordic bbrx_dpsk_demod

GATING_TIES_bbrx_gfsk_discriminator := bbrx_cordic
GATING_TIES_bbrx_dpsk_demod         := bbrx_cordic

GATING_MITER_bbrx_cordic_12 := bbrx_cordic
GATING_MITER_bbrx_cordic_8  := bbrx_cordic

GATING_METHOD_bbrx_channel_filter := miter induction, cut sums

GATING_UNITS := $(GATING_PAIRED) $(GATING_MITERS)

gating_paren  := )
gating_method  = $(or $(GATING_METHOD_$(1)),$(if $(filter $(1),$(GATING_MITERS)),miter induction,register pairing))

# ===========================================================================
# Release copies
# ===========================================================================
# $(call gating_release,MODULES,RENAMED,TIES,FOLDER,UNIT) writes the
# release's file of each module into FOLDER, renamed by the suffix. The
# ties go into the file of UNIT alone.

define gating_release
	mkdir -p $(4)
	$(foreach module,$(1),\
	  git show $(GATING_RELEASE):rtl/$(module).sv > $(4)/$(module).orig.sv || exit 1; \
	  python3 scripts/release_copy.py $(4)/$(module).orig.sv $(4)/$(module)$(GATING_SUFFIX).sv \
	    --suffix $(GATING_SUFFIX) --rename $(call gating_list,$(2)) --port test_mode \
	    $(if $(and $(strip $(3)),$(filter $(module),$(5))),--tie $(call gating_list,$(3))) || exit 1;)
endef

# ===========================================================================
# Register pairing
# ===========================================================================
# eqcheck refuses paths through the build link and inputs in its own
# folder, so each job runs in the real folder with its inputs in in/.

# Synthesis builds registers that reset to 1 from clear flops and an
# inverter. In these units a paired register may therefore hold the
# complement of its partner, which eqcheck allows only where every clock
# and clear comes plainly from an input.
GATING_COMPLEMENT := bbrx_config_decode bbrx_lane_gain bbrx_lane_front

# $(call gating_job,GOLDEN,GOLDEN_TOP,GATES,UNIT) writes the job file.
define gating_job
	{ echo "input_paths:"; \
	  echo "  - ['in/$(1).v', 'in/$(1).v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/$(1).v.boxes']"; \
	  echo "verilog_design1_top: $(2)"; \
	  echo "verilog_design2_top: $(4)"; \
	  echo "liberty_files: [$(GATING_LIB)]"; \
	  echo "registers: paired"; \
	  $(if $(filter $(4),$(GATING_COMPLEMENT)),echo "polarity: either"; echo "controls: plain";) \
	  echo "coarse_cells: true"; \
	  echo "clock_gates: $(3)"; \
	  echo "clock: [$(GATING_CLOCKS_$(4))]"; \
	  $(if $(or $(findstring $(gating_comma),$(GATING_CLOCKS_$(4))),$(filter $(4),$(GATING_RESET_GATES))),echo "control_rule: off";) \
	  echo "constants: {$(or $(GATING_CONSTANTS_$(4)),test_mode: 0)}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: $(1).json"; \
	  echo "log_file: $(1).log"; \
	  echo "budget_wall_s: $(GATING_JOB_S)"; \
	  echo "threads: $(GATING_THREADS)"; \
	} > $(GATING_BUILD)/$(4)/$(1).yaml
endef

# $(call gating_paired,UNIT)
define gating_paired
	rm -rf $(GATING_BUILD)/$(1)
	mkdir -p $(GATING_BUILD)/$(1)/in
	$(call gating_release,$(1) $(GATING_FLAT_$(1)),$(1) $(GATING_FLAT_$(1)),$(GATING_TIES_$(1)),$(GATING_BUILD)/$(1)/release,$(1))

	$(GATESYN) ref --top $(1)$(GATING_SUFFIX) --ignore-assertions --boxes-by-parameters --lib $(GATING_LIB) \
	  $(foreach box,$(GATING_BOXES_$(1)),--blackbox $(box)) \
	  --findings $(GATING_BUILD)/$(1)/in/release.findings -o $(GATING_BUILD)/$(1)/in/release.v \
	  $(GATING_PACKAGES) $(GATING_UNCHANGED) $(GATING_BOXES_$(1):%=$(GATING_RTL)/%.sv) \
	  $(foreach module,$(1) $(GATING_FLAT_$(1)),$(GATING_BUILD)/$(1)/release/$(module)$(GATING_SUFFIX).sv) \
	  > $(GATING_BUILD)/$(1)/release_ref.log 2>&1 || { tail -20 $(GATING_BUILD)/$(1)/release_ref.log; exit 1; }

	$(GATESYN) ref --top $(1) --ignore-assertions --boxes-by-parameters --lib $(GATING_LIB) \
	  $(foreach box,$(GATING_BOXES_$(1)),--blackbox $(box)) \
	  --findings $(GATING_BUILD)/$(1)/in/current.findings -o $(GATING_BUILD)/$(1)/in/current.v \
	  $(GATING_PACKAGES) $(GATING_CURRENT) \
	  > $(GATING_BUILD)/$(1)/current_ref.log 2>&1 || { tail -20 $(GATING_BUILD)/$(1)/current_ref.log; exit 1; }

	GATING_TOP=$(1) GATING_OUT=$(GATING_BUILD)/$(1)/in GATING_LIB=$(GATING_LIB) \
	GATING_THREADS=$(GATING_THREADS) GATING_BOXES="$(GATING_BOXES_$(1))" \
	GATING_SOURCES="$(GATING_PACKAGES) $(GATING_CURRENT)" \
	  $(GATESYN) tools/gating_synth.tcl > $(GATING_BUILD)/$(1)/synth.log 2>&1 \
	  || { tail -20 $(GATING_BUILD)/$(1)/synth.log; exit 1; }
	grep -h "FLOW-040" $(GATING_BUILD)/$(1)/synth.log || true

	$(call gating_job,release,$(1)$(GATING_SUFFIX),as_enables,$(1))
	$(call gating_job,current,$(1),as_cells,$(1))

	cd $$(readlink -f $(GATING_BUILD)/$(1)) && \
	  for side in release current; do \
	    $(EQCHECK) --config $$side.yaml > $$side.out 2>&1; echo $$? > $$side.status; \
	    grep -h "Verdict" $$side.out || tail -3 $$side.out; \
	  done
	$(call gating_paired_verdict,$(GATING_BUILD)/$(1))
endef

# Both jobs must end in exit 0. Exit 1 is a difference, with a trace of
# it in the report; any other exit is no answer.
define gating_paired_verdict
	release=$$(cat $(1)/release.status); current=$$(cat $(1)/current.status); \
	if [ "$$release" = 0 ] && [ "$$current" = 0 ]; then verdict="PROVED"; \
	elif [ "$$release" = 1 ] || [ "$$current" = 1 ]; then verdict="COUNTEREXAMPLE"; \
	else verdict="NO ANSWER"; fi; \
	echo "$$verdict (release exit $$release, netlist exit $$current)" > $(1)/verdict; \
	cat $(1)/verdict; test "$$verdict" = PROVED
endef

# ===========================================================================
# Miters
# ===========================================================================
# The script's [files] section is written here, so that the release copy
# is read from the build folder.

# $(call gating_miter,UNIT,SCRIPT_FOLDER)
define gating_miter
	rm -rf $(GATING_BUILD)/$(1)
	mkdir -p $(GATING_BUILD)/$(1)/src
	$(call gating_release,$(GATING_SOURCES_$(1)),$(GATING_SOURCES_$(1)),$(GATING_TIES_$(1)),$(GATING_BUILD)/$(1)/src,$(1))
	rm -f $(GATING_BUILD)/$(1)/src/*.orig.sv
	cp $(GATING_PACKAGES) $(GATING_RTL)/bbrx_clock_gate.sv tests/scan/clock_gate.v \
	  $(GATING_SOURCES_$(1):%=$(GATING_RTL)/%.sv) tests/gating/gating_formal_top.v \
	  tests/gating/$(or $(GATING_MITER_$(1)),$(1))_miter.sv $(GATING_BUILD)/$(1)/src/
	{ cat $(2)/$(1).sby; echo; echo "[files]"; \
	  for file in $(GATING_BUILD)/$(1)/src/*; do readlink -f $$file; done; \
	} > $(GATING_BUILD)/$(1)/$(1).sby
	sby -f -d $(GATING_BUILD)/$(1)/run $(GATING_BUILD)/$(1)/$(1).sby > $(GATING_BUILD)/$(1)/sby.log 2>&1; \
	  echo $$? > $(GATING_BUILD)/$(1)/status
	grep -h "summary\|DONE" $(GATING_BUILD)/$(1)/sby.log | tail -4
	$(call gating_miter_verdict,$(GATING_BUILD)/$(1))
endef

# Only a status file of PASS is a proof. FAIL comes with a trace.
define gating_miter_verdict
	result=$$(cat $(1)/run/status 2>/dev/null | awk '{print $$1}'); \
	case "$$result" in \
	  PASS) verdict="PROVED" ;; \
	  FAIL) verdict="COUNTEREXAMPLE" ;; \
	  *)    verdict="NO ANSWER" ;; \
	esac; \
	echo "$$verdict (solver $${result:-none}, exit $$(cat $(1)/status))" > $(1)/verdict; \
	cat $(1)/verdict; test "$$verdict" = PROVED
endef

# ===========================================================================
# Targets
# ===========================================================================

.PHONY: gating-equivalence gating-release-check
.PHONY: $(GATING_UNITS:%=gating-unit-%)

$(GATING_PAIRED:%=gating-unit-%): gating-unit-%:
	$(call gating_paired,$*)

$(filter-out gating-unit-bbrx_channel_filter,$(GATING_MITERS:%=gating-unit-%)): gating-unit-%:
	$(call gating_miter,$*,tests/gating)

# The filter's miter cuts the sums between its stages. The cut holds only
# if both filters compute the same sums from the same stage contents,
# which is checked first.
gating-unit-bbrx_channel_filter:
	rm -rf $(GATING_BUILD)/bbrx_channel_filter_cones $(GATING_BUILD)/bbrx_channel_filter
	mkdir -p $(GATING_BUILD)/bbrx_channel_filter
	$(call gating_release,bbrx_channel_filter,bbrx_channel_filter,,$(GATING_BUILD)/bbrx_channel_filter_cones)
	cp $(GATING_PACKAGES) $(GATING_RTL)/bbrx_clock_gate.sv tests/scan/clock_gate.v $(GATING_RTL)/bbrx_channel_filter.sv \
	  $(GATING_BUILD)/bbrx_channel_filter_cones/
	cd $(GATING_BUILD)/bbrx_channel_filter_cones && \
	  yosys -q -l cones.log -s $(CURDIR)/tests/gating/bbrx_channel_filter_cones.ys > /dev/null 2>&1 \
	  || { tail -5 cones.log; echo "NOT PROVED (sums differ or are unproved)" > ../bbrx_channel_filter/verdict; exit 1; }
	grep -h "proven and" $(GATING_BUILD)/bbrx_channel_filter_cones/cones.log
	$(call gating_miter,bbrx_channel_filter,tests/gating)

GATING_GATE_LINES := bbrx_clock_gate|\.enable *\(|\.clk_gated|\.test_enable|@\(posedge clk_($(subst $(gating_space),|,$(strip \
  adc cfg_data commit correlator count decisions decode even front_end_shadow gain_line held input lane \
  line odd output pair phase preadd product ring sample shadow snapshot stage)))\b

.PHONY: gating-gated-rtl gating-gates-check
gating-gated-rtl:
	rm -rf $(GATING_TREE)
	mkdir -p $(GATING_TREE)
	git archive $(GATING_GATED) rtl | tar -x -C $(GATING_TREE)

gating-gates-check: gating-gated-rtl
	for file in rtl/*.sv; do \
	  cmp -s <(grep -E '$(GATING_GATE_LINES)' $$file) <(grep -E '$(GATING_GATE_LINES)' $(GATING_TREE)/$$file 2>/dev/null) \
	    || { echo "gating: clock gate lines of $$file differ from release 1.3"; \
	         diff <(grep -E '$(GATING_GATE_LINES)' $(GATING_TREE)/$$file 2>/dev/null) <(grep -E '$(GATING_GATE_LINES)' $$file); \
	         exit 1; }; \
	done
	echo "gating: every clock gate line of rtl/ is as in release 1.3"

gating-release-check:
	changed=$$(git diff --name-only $(GATING_RELEASE) $(GATING_GATED) -- rtl | sed -n 's#^rtl/\(.*\)\.sv$$#\1#p' | sort); \
	listed=$$(echo $(GATING_CHANGED) | tr ' ' '\n' | sort); \
	test "$$changed" = "$$listed" \
	  || { echo "gating: rtl/ changes differ from the proof list:"; diff <(echo "$$listed") <(echo "$$changed"); exit 1; }

# One line for each unit, in order. A unit passes only when its own make
# call ends in 0 within the wall time and left the verdict PROVED.
gating-equivalence: gating-gates-check gating-release-check
	mkdir -p $(GATING_BUILD)/lines
	rm -f $(GATING_BUILD)/lines/*
	failed=0; \
	for unit in $(GATING_UNITS); do \
	  start=$$(date +%s); \
	  timeout --kill-after=60 $(GATING_WALL_S) $(MAKE) --no-print-directory gating-unit-$$unit \
	    > $(GATING_BUILD)/lines/$$unit.log 2>&1; \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  verdict=$$(sed 's/ (.*//' $(GATING_BUILD)/$$unit/verdict 2>/dev/null); \
	  if [ $$status = 124 ]; then verdict="TIME-OUT"; \
	  elif [ -z "$$verdict" ]; then verdict="CRASH"; \
	  elif [ $$status != 0 ] && [ "$$verdict" = PROVED ]; then verdict="CRASH"; fi; \
	  case $$unit in $(foreach unit,$(GATING_UNITS),$(unit)$(gating_paren) method="$(call gating_method,$(unit))" ;;) esac; \
	  printf "%-25s %-27s %-15s %5d s\n" $$unit "$$method" "$$verdict" $$seconds | tee $(GATING_BUILD)/lines/$$unit.line; \
	  [ "$$verdict" = PROVED ] || failed=1; \
	done; \
	exit $$failed

# ===========================================================================
# Check of the check
# ===========================================================================
# A copy of the RTL gets one wrong enable for each method: the half-band's
# odd line is gated by even_sample, and the CORDIC's input stage by the
# first valid bit, one cycle late. Each proof must end in a counterexample.
# No answer or a time-out would also fail, without showing that the proof
# sees the change.

GATING_BROKEN := $(GATING_BUILD)/broken

gating_edit_halfband := s/(~even_sample)/(even_sample)/
gating_edit_cordic   := s/enable      (in_valid)/enable      (valid_pipe[0])/

define gating_broken
	rm -rf $(GATING_BROKEN)/$(1)
	mkdir -p $(GATING_BROKEN)/$(1)
	cp -r rtl $(GATING_BROKEN)/$(1)/rtl
	sed -i '$(3)' $(GATING_BROKEN)/$(1)/rtl/$(2).sv
	! cmp -s rtl/$(2).sv $(GATING_BROKEN)/$(1)/rtl/$(2).sv
	diff rtl/$(2).sv $(GATING_BROKEN)/$(1)/rtl/$(2).sv || true
	timeout --kill-after=60 $(GATING_WALL_S) $(MAKE) --no-print-directory gating-unit-$(1) \
	  GATING_RTL=$(GATING_BROKEN)/$(1)/rtl GATING_BUILD=$(GATING_BROKEN)/$(1)/build \
	  > $(GATING_BROKEN)/$(1).log 2>&1; echo "exit $$?" >> $(GATING_BROKEN)/$(1).log
	verdict=$$(cat $(GATING_BROKEN)/$(1)/build/$(1)/verdict 2>/dev/null); \
	printf "%-25s %-27s %s\n" "$(1), broken" "$(call gating_method,$(1))" "$${verdict:-CRASH}"; \
	case "$$verdict" in COUNTEREXAMPLE*) ;; *) echo "gating: the wrong enable in $(2) was not found"; exit 1 ;; esac
endef

.PHONY: gating-equivalence-broken
gating-equivalence-broken:
	$(call gating_broken,bbrx_halfband,bbrx_halfband,$(gating_edit_halfband))
	$(call gating_broken,bbrx_cordic_12,bbrx_cordic,$(gating_edit_cordic))
	echo "gating: both wrong enables end in a counterexample, as they must"

.DEFAULT_GOAL := $(gating_default_goal)
