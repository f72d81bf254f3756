# ----------------------------------------------------------------------
# measure.mk    Measured targets that sign-off does not judge
# ----------------------------------------------------------------------

BUILD       ?= build
TOOLS_DIR   ?= tools
TECH_DIR    ?= $(BUILD)/tech
PNR_DIR     ?= $(BUILD)/pnr
VIEWS_DIR   ?= $(BUILD)/views
SDC_DIR     ?= constraints
FLOW_DIR    ?= flow
CHECKS_DIR  ?= checks
SIGNOFF_DIR ?= $(BUILD)/signoff
MEASURE_DIR ?= $(BUILD)/measure

ifndef pnr_run
include $(TOOLS_DIR)/pnr/pnr.mk
endif

LEVELS_MEASURED := dcmp_engine dcmp_cluster
MEASURE_BLOCK   := dcmp_engine
MEASURE_TOP     := dcmp_cluster

# Corner names of the sign-off run, by the role of the corner here
SIGNOFF_CORNER_slow := SS
SIGNOFF_CORNER_fast := FF

# Stage databases of the flow, by stage
STAGE_DATABASE_place := place_detail
STAGE_DATABASE_cts   := cts
STAGE_DATABASE_route := route_global

# Database for the Vt mix: placed or final
VT_STAGE ?= final

# ======================================================================
# Session settings
# ======================================================================

# Views of the block for the top's own sessions
BLOCK_LEF      ?= $(VIEWS_DIR)/$(MEASURE_BLOCK)/$(MEASURE_BLOCK).lef
BLOCK_LIB_slow ?= $(VIEWS_DIR)/$(MEASURE_BLOCK)/$(MEASURE_BLOCK)_slow.lib
BLOCK_LIB_fast ?= $(VIEWS_DIR)/$(MEASURE_BLOCK)/$(MEASURE_BLOCK)_fast.lib

# level_files: level
level_files = $(if $(filter $(MEASURE_TOP),$(1)),EXTRA_LEFS="$(abspath $(BLOCK_LEF))" \
  EXTRA_LIBS_SLOW="$(abspath $(BLOCK_LIB_slow))" EXTRA_LIBS_FAST="$(abspath $(BLOCK_LIB_fast))")

# level_layers: level. Routing layers from the level's flow settings.
level_layers = SIGNAL_LAYERS=$(shell sed -n 's/^set signal_layers *//p' $(FLOW_DIR)/$(1)/setup.tcl) \
  CLOCK_LAYERS=$(shell sed -n 's/^set clock_layers *//p' $(FLOW_DIR)/$(1)/setup.tcl)

# level_estimates: level. The extraction rules for placement and for
# global-route estimates, for a level whose flow works its wire estimates
# out from them, and the level's own shares of taken tracks by layer.
level_rules = $(shell grep -E '^set estimate_from_rules +1' $(FLOW_DIR)/$(1)/setup.tcl)
level_shares = $(strip $(shell sed -n 's/^set routed_track_shares *{\(.*\)}/\1/p' $(FLOW_DIR)/$(1)/setup.tcl))
level_estimates = ESTIMATE_RULES=$(if $(call level_rules,$(1)),$(PLATFORM_DIR)/rcx_patterns.rules,none) \
  ROUTE_ESTIMATE_RULES=$(if $(call level_rules,$(1)),$(abspath $(TECH_DIR))/route_estimate.rules,none) \
  TRACK_SHARES="$(or $(call level_shares,$(1)),none)"

# session: level, design file, SDC
session = LEVEL=$(1) TECH_DIR=$(abspath $(TECH_DIR)) DESIGN_FILE=$(2) SDC_FILE=$(3) \
  $(call level_files,$(1)) $(call level_layers,$(1)) $(call level_estimates,$(1))

# The measurements read the extraction, netlist and figures of each level's
# whole sign-off run (make signoff-LEVEL), once it has ended.
# signoff_timing: level
signoff_timing = $(SIGNOFF_DIR)/$(1)

# signoff_spef: level, corner
signoff_spef = $(abspath $(call signoff_timing,$(1))/parasitics/$(SIGNOFF_CORNER_$(2)).spef)

# measure_run: script, log, table start, environment. Prints the table
# from the log and keeps the script's exit status.
measure_run = ( $(4) $(call pnr_run,$(CHECKS_DIR)/$(1),$(2)); status=$$?; \
  sed -n '/^$(strip $(3))/,/^\(PASS\|FAIL\)/p' $(2); \
  if [ $$status -ne 0 ]; then grep -m1 '^Error' $(2); fi; exit $$status )

# capture_run: script, log, environment. A capture has no verdict, only
# its output.
capture_run = ( $(3) $(call pnr_run,$(CHECKS_DIR)/$(1),$(2)) || { grep -m1 '^Error' $(2); exit 1; }; tail -1 $(2) )

.PHONY: measure measure-vt measure-skew measure-margins measure-rc measure-flat measure-handoff-sdc measure-settings

# The whole run's extraction of each corner comes with its report
define timing_files
$(call signoff_timing,$(1))/report.json:
	@echo "$$@: run make signoff-$(1) first"; exit 1
$(call signoff_spef,$(1),slow) $(call signoff_spef,$(1),fast): $(call signoff_timing,$(1))/report.json
	@test -s $$@ || { echo "$$@: not written by the sign-off run"; exit 1; }
endef
$(foreach level,$(LEVELS_MEASURED),$(eval $(call timing_files,$(level))))

measure: measure-vt measure-skew measure-margins measure-rc measure-flat measure-handoff-sdc

# ======================================================================
# Vt mix
# ======================================================================

measure-vt:
	@failed=0; \
	python3 $(CHECKS_DIR)/vt_mix.py --level $(MEASURE_BLOCK) $(PNR_DIR)/$(MEASURE_BLOCK)/$(VT_STAGE).def || failed=1; \
	python3 $(CHECKS_DIR)/vt_mix.py --level $(MEASURE_TOP) --block $(MEASURE_BLOCK) \
	  $(PNR_DIR)/$(MEASURE_TOP)/$(VT_STAGE).def || failed=1; \
	exit $$failed

# ======================================================================
# Port register skew
# ======================================================================

# A routed level is timed on the sign-off extraction. SKEW_STAGE names
# a clock tree stage's database instead, timed on placement estimates.
SKEW_STAGE ?= final
skew_design = $(strip $(if $(filter final,$(SKEW_STAGE)),$(call final_dir,$(1))/final.def,\
  $(PNR_DIR)/$(1)/$(STAGE_DATABASE_$(SKEW_STAGE)).odb))
skew_parasitics = $(if $(filter final,$(SKEW_STAGE)),\
  SPEF_SLOW=$(call signoff_spef,$(1),slow) SPEF_FAST=$(call signoff_spef,$(1),fast),ESTIMATE=placement)

# Both modes run, and either miss fails the target at the end
skew_session = $(call session,$(1),$(call skew_design,$(1)),$(SDC_DIR)/$(2).sdc) \
  $(call skew_parasitics,$(1)) CORNERS="slow fast" CLOCK_TREE=1

define skew_level
.PHONY: measure-skew-$(1)
measure-skew-$(1): $(if $(filter final,$(SKEW_STAGE)),$(call signoff_timing,$(1))/report.json)
	@mkdir -p $(MEASURE_DIR)/$(1)
	@failed=0; \
	$(foreach mode,$(1) $(1)_shift,$$(call measure_run,port_skew.tcl,$(MEASURE_DIR)/$(1)/skew_$(mode).log,\
	  Port register skew,$(call skew_session,$(1),$(mode))) || failed=1;) \
	exit $$$$failed
measure-skew: measure-skew-$(1)
endef
$(foreach level,$(LEVELS_MEASURED),$(eval $(call skew_level,$(level))))

# ======================================================================
# Stage margins
# ======================================================================

# stage_capture: level, stage. Slow-corner setup slack on the stage's own
# estimate: placement before and after the tree, global routes after it.
# Every stage is read against the constraints as sign-off reads them, so
# the placement stage leaves out the setup allowances that the SDC adds
# for the flow before the tree.
stage_estimate_place = ESTIMATE=placement CLOCK_TREE=0 PRE_TREE_ALLOWANCE=0
stage_estimate_cts   = ESTIMATE=placement CLOCK_TREE=1
stage_estimate_route = ESTIMATE=global_routing CLOCK_TREE=1

# stage_session: level, stage
stage_session = $(call session,$(1),$(PNR_DIR)/$(1)/$(STAGE_DATABASE_$(2)).odb,$(SDC_DIR)/$(1).sdc) \
  $(stage_estimate_$(2)) STAGE=$(2)

# The settings of each capture are kept in a file that is written again
# only when they change, so that a changed setting captures the stage again.
measure-settings: ;

define stage_capture
$(MEASURE_DIR)/$(1)/$(2).settings: measure-settings
	@mkdir -p $$(@D)
	@echo '$(call stage_session,$(1),$(2))' | cmp -s - $$@ || echo '$(call stage_session,$(1),$(2))' > $$@

$(MEASURE_DIR)/$(1)/$(2).endpoints: $(PNR_DIR)/$(1)/$(STAGE_DATABASE_$(2)).odb $(SDC_DIR)/$(1).sdc \
  $(CHECKS_DIR)/stage_slack.tcl $(CHECKS_DIR)/timing_session.tcl $(MEASURE_DIR)/$(1)/$(2).settings
	$(call capture_run,stage_slack.tcl,$(MEASURE_DIR)/$(1)/$(2).log,$(call stage_session,$(1),$(2)) \
	  OUTPUT=$$(abspath $$@))
.PHONY: measure-stage-$(1)-$(2)
measure-stage-$(1)-$(2): $(MEASURE_DIR)/$(1)/$(2).endpoints
endef
$(foreach level,$(LEVELS_MEASURED),$(foreach stage,place cts route,$(eval $(call stage_capture,$(level),$(stage)))))

define margins_level
$(MEASURE_DIR)/$(1)/signoff.endpoints: $(foreach stage,place cts route,$(MEASURE_DIR)/$(1)/$(stage).endpoints) \
  $(call final_dir,$(1))/final.def $(call signoff_spef,$(1),slow)
	$(call capture_run,stage_slack.tcl,$(MEASURE_DIR)/$(1)/signoff.log,\
	  $(call session,$(1),$(call final_dir,$(1))/final.def,$(SDC_DIR)/$(1).sdc) CLOCK_TREE=1 \
	  SPEF_SLOW=$(call signoff_spef,$(1),slow) STAGE=signoff OUTPUT=$$(abspath $$@) \
	  STAGE_FILES="$$(abspath $$(filter %.endpoints,$$^))")
.PHONY: measure-margins-$(1)
measure-margins-$(1): $(MEASURE_DIR)/$(1)/signoff.endpoints
	python3 $(CHECKS_DIR)/stage_margins.py --level $(1) --signoff $$< \
	  $(foreach stage,place cts route,$(stage)=$(MEASURE_DIR)/$(1)/$(stage).endpoints)
measure-margins: measure-margins-$(1)
endef
$(foreach level,$(LEVELS_MEASURED),$(eval $(call margins_level,$(level))))

# ======================================================================
# Layer RC correlation
# ======================================================================

# Both sides time the final layout, so that the same cells and nets are
# compared: first on global-route estimates, then on the extraction.
define rc_level
$(MEASURE_DIR)/$(1)/paths_estimate.txt: $(call final_dir,$(1))/final.odb $(CHECKS_DIR)/path_delays.tcl \
  $(CHECKS_DIR)/timing_session.tcl
	@mkdir -p $$(@D)
	$(call capture_run,path_delays.tcl,$(MEASURE_DIR)/$(1)/paths_estimate.log,\
	  $(call session,$(1),$$<,$(SDC_DIR)/$(1).sdc) ESTIMATE=global_routing CLOCK_TREE=1 OUTPUT=$$(abspath $$@))
$(MEASURE_DIR)/$(1)/paths_extracted.txt: $(MEASURE_DIR)/$(1)/paths_estimate.txt $(call final_dir,$(1))/final.def \
  $(call signoff_spef,$(1),slow)
	$(call capture_run,path_delays.tcl,$(MEASURE_DIR)/$(1)/paths_extracted.log,\
	  $(call session,$(1),$(call final_dir,$(1))/final.def,$(SDC_DIR)/$(1).sdc) CLOCK_TREE=1 \
	  SPEF_SLOW=$(call signoff_spef,$(1),slow) PATH_FILE=$$(abspath $$<) OUTPUT=$$(abspath $$@))
.PHONY: measure-rc-$(1)
measure-rc-$(1): $(MEASURE_DIR)/$(1)/paths_extracted.txt
	python3 $(CHECKS_DIR)/rc_correlation.py --level $(1) $(MEASURE_DIR)/$(1)/paths_estimate.txt $$<
measure-rc: measure-rc-$(1)
endef
$(foreach level,$(LEVELS_MEASURED),$(eval $(call rc_level,$(level))))

# ======================================================================
# Flat timing
# ======================================================================

# flat_session: mode, corner
flat_suffix  = $(if $(filter shift,$(1)),_shift)
flat_session = TOP=$(MEASURE_TOP) BLOCK=$(MEASURE_BLOCK) TECH_DIR=$(abspath $(TECH_DIR)) MODE=$(1) CORNER=$(2) \
  REPORT_CORNER=$(SIGNOFF_CORNER_$(2)) OUTPUT_DIR=$(abspath $(MEASURE_DIR)/flat) \
  TOP_SDC=$(SDC_DIR)/$(MEASURE_TOP)$(call flat_suffix,$(1)).sdc \
  BLOCK_SDC=$(SDC_DIR)/$(MEASURE_BLOCK)$(call flat_suffix,$(1)).sdc \
  TOP_NETLIST=$(call signoff_timing,$(MEASURE_TOP))/layout/final.v \
  BLOCK_NETLIST=$(call signoff_timing,$(MEASURE_BLOCK))/layout/final.v \
  TOP_SPEF=$(call signoff_spef,$(MEASURE_TOP),$(2)) BLOCK_SPEF=$(call signoff_spef,$(MEASURE_BLOCK),$(2)) \
  TOP_REPORT=$(call signoff_timing,$(MEASURE_TOP))/report.json \
  BLOCK_REPORT=$(call signoff_timing,$(MEASURE_BLOCK))/report.json

# Every mode and corner runs, and any miss fails the target at the end
measure-flat: $(foreach level,$(LEVELS_MEASURED),$(call signoff_timing,$(level))/report.json)
	@mkdir -p $(MEASURE_DIR)/flat
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call measure_run,flat_timing.tcl,\
	  $(MEASURE_DIR)/flat/$(mode)_$(corner).log,Flat timing,$(call flat_session,$(mode),$(corner))) \
	  || failed=1;)) \
	exit $$failed

# ======================================================================
# Hand-off constraints
# ======================================================================

# Each resolved SDC of the hand-off views is timed against the committed
# SDC of its mode, at its own corner, on the hand-off layout and extraction
# that it was written from, as chip integration will read them.
handoff_committed = $(SDC_DIR)/$(1)$(if $(filter shift,$(2)),_shift).sdc
handoff_resolved  = $(VIEWS_DIR)/$(1)/$(1)_$(2)_$(3).sdc
handoff_ports     = $(MEASURE_DIR)/$(1)/ports_$(2)_$(3)_$(4).txt

# port_capture: level, mode, corner, committed or resolved
define port_capture
$(call handoff_ports,$(1),$(2),$(3),$(4)): $(call handoff_$(4),$(1),$(2),$(3)) $(call final_dir,$(1))/final.odb \
  $(call final_dir,$(1))/final.spef $(CHECKS_DIR)/port_slacks.tcl $(CHECKS_DIR)/timing_session.tcl
	@mkdir -p $$(@D)
	$(call capture_run,port_slacks.tcl,$$(basename $$@).log,\
	  $(call session,$(1),$(abspath $(call final_dir,$(1)))/final.odb,$$<) CORNERS=$(3) CLOCK_TREE=1 \
	  SPEF_$(shell echo $(3) | tr a-z A-Z)=$(abspath $(call final_dir,$(1)))/final.spef OUTPUT=$$(abspath $$@))
endef
$(foreach level,$(LEVELS_MEASURED),$(foreach mode,func shift,$(foreach corner,slow fast,\
  $(foreach sdc,committed resolved,$(eval $(call port_capture,$(level),$(mode),$(corner),$(sdc)))))))

# handoff_compare: level, mode, corner
handoff_compare = python3 $(CHECKS_DIR)/handoff_sdc.py --name "$(1) $(2) $(3)" \
  $(call handoff_ports,$(1),$(2),$(3),committed) $(call handoff_ports,$(1),$(2),$(3),resolved)

# Every level, mode and corner is compared, and any miss fails the target
measure-handoff-sdc: $(foreach level,$(LEVELS_MEASURED),$(foreach mode,func shift,$(foreach corner,slow fast,\
  $(foreach sdc,committed resolved,$(call handoff_ports,$(level),$(mode),$(corner),$(sdc))))))
	@failed=0; \
	$(foreach level,$(LEVELS_MEASURED),$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call handoff_compare,$(level),$(mode),$(corner)) || failed=1;))) \
	exit $$failed

# ======================================================================
# Shares of taken tracks
# ======================================================================

# The global-route length of every net on each layer of a routed layout,
# fitted against its sign-off extraction, gives each layer's share of
# taken tracks. The fit is no target: it prints the shares from which a
# level's flow settings take its own.
SHARE_LAYERS_dcmp_engine  := M2 M3 M4 M5 M6
SHARE_LAYERS_dcmp_cluster := M2 M3 M4 M5 M6 M7

define shares_level
.PHONY: measure-shares-$(1)
measure-shares-$(1): $(call final_dir,$(1))/final.odb $(call signoff_spef,$(1),slow) $(CHECKS_DIR)/track_shares.tcl \
  $(CHECKS_DIR)/track_shares.py $(CHECKS_DIR)/timing_session.tcl
	@mkdir -p $(MEASURE_DIR)/$(1)/lengths
	$(call capture_run,track_shares.tcl,$(MEASURE_DIR)/$(1)/lengths/lengths.log,\
	  $(call session,$(1),$(abspath $(call final_dir,$(1)))/final.odb,$(SDC_DIR)/$(1).sdc) ESTIMATE=global_routing \
	  CLOCK_TREE=1 LAYERS="$(SHARE_LAYERS_$(1))" OUTPUT_DIR=$(abspath $(MEASURE_DIR)/$(1)/lengths))
	python3 $(CHECKS_DIR)/track_shares.py --level $(1) --layer-rc $(TECH_DIR)/layer_rc.tcl \
	  --shares "$(call level_shares,$(1))" --extracted $(call signoff_spef,$(1),slow) \
	  $(foreach layer,$(SHARE_LAYERS_$(1)),$(layer)=$(MEASURE_DIR)/$(1)/lengths/$(layer).spef)
endef
$(foreach level,$(LEVELS_MEASURED),$(eval $(call shares_level,$(level))))
