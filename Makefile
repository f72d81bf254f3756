# ----------------------------------------------------------------------
# Makefile    Build, checks and sign-off of the cluster and the engine
# ----------------------------------------------------------------------

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

BUILD       := build
TOOLS_DIR   := tools
FLOW_DIR    := flow
SDC_DIR     := constraints
TECH_DIR    := $(BUILD)/tech
SYNTH_DIR   := $(BUILD)/synth
EQUIV_DIR   := $(BUILD)/equiv
PNR_DIR     := $(BUILD)/pnr
VIEWS_DIR   := $(BUILD)/views
HANDOFF_DIR := $(BUILD)/handoff
THREADS     := 4
SIGNOFF     := signoff
SIGNOFF_JOBS_dcmp_engine  ?= 5
SIGNOFF_JOBS_dcmp_cluster ?= 10
SIGNOFF_OPTIONS           ?=
SIGNOFF_DIR               ?= $(BUILD)/signoff
LEVELS      := dcmp_engine dcmp_cluster

include $(TOOLS_DIR)/tools.mk

# ======================================================================
# Content stamps
# ======================================================================

# A step's target is a stamp that holds the hash of its prerequisites'
# content and of its command. A prerequisite with a new date but the old
# content only refreshes the stamp's date. Outputs are installed only when
# their content changes, so a later step sees a new date only on new content.

# stamp_step: command
define stamp_step
@mkdir -p $(@D); \
hash=$$( { sha256sum $(sort $^); printf '%s' '$(subst ','\'',$(1))'; } | sha256sum | cut -c1-64); \
if [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ]; then \
  touch $@; echo "$@: inputs unchanged"; \
else \
  rm -f $@; { $(1); } && echo $$hash > $@; \
fi
endef

# install_changed: source, destination
install_changed = { cmp -s $(1) $(2) || cp $(1) $(2); }

# ======================================================================
# Technology set-up
# ======================================================================

TECH_OUTPUTS := lef.txt gds.txt lib_slow.txt lib_typical.txt lib_fast.txt dont_use.txt \
                dont_use_synth.txt cts_cells.txt hold_cells.txt layer_rc.tcl vt.txt tech.mk \
                route_estimate.rules

$(TECH_DIR)/tech.sha: $(FLOW_DIR)/tech/make_tech.tcl
	$(call stamp_step,FLOW_HOME=$(FLOW_HOME) tclsh $(FLOW_DIR)/tech/make_tech.tcl $(TECH_DIR))

$(addprefix $(TECH_DIR)/,$(TECH_OUTPUTS)): $(TECH_DIR)/tech.sha ;

# ======================================================================
# Synthesis
# ======================================================================

# Sources as each level's design description lists them, in its order.
# The cluster reads the engine's sources too and keeps the engine a box.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

ENGINE_RTL    := $(call design_files,designs/dcmp_engine.json)
CLUSTER_RTL   := $(call design_files,designs/dcmp_cluster.json)
SYNTH_SOURCES := $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(TECH_DIR)/tech.sha
SYNTH_OUTPUTS := synth.v results.txt cells.txt estimate.txt paths.txt self_check.txt synth.log

# synth_commands: level, sources, extra options, output folder
synth_commands = rm -rf $(4)/work && mkdir -p $(4)/work && printf '%s\n' $(2) > $(4)/work/files.txt && \
  { $(call synth_run,$(1),$(4)/work,$(SDC_DIR)/$(1).sdc,$(4)/work/files.txt,$(3)) || \
    { echo "$(1): synthesis failed, see $(4)/work/synth.log"; exit 1; }; } && \
  { $(call synth_check_log,$(4)/work/synth.log) || \
    { echo "$(1): a constraint could not be applied, see $(4)/work/synth.log"; exit 1; }; } && \
  $(foreach file,$(SYNTH_OUTPUTS),$(call install_changed,$(4)/work/$(file),$(4)/$(file)) &&) \
  rm -rf $(4)/stages && cp -r $(4)/work/stages $(4)/stages && \
  grep -h 'FLOW-040' $(4)/synth.log

# synth_level: name, level, sources, extra options
define synth_level
$(SYNTH_DIR)/$(1)/synth.sha: $(3) designs/$(2).json $(SDC_DIR)/$(2).sdc $(SYNTH_SOURCES)
	$$(call stamp_step,$$(call synth_commands,$(2),$(3),$(4),$(SYNTH_DIR)/$(1)))

$(addprefix $(SYNTH_DIR)/$(1)/,$(SYNTH_OUTPUTS)): $(SYNTH_DIR)/$(1)/synth.sha ;

.PHONY: synth-$(1)
synth-$(1): $(SYNTH_DIR)/$(1)/synth.sha
endef

$(eval $(call synth_level,dcmp_engine,dcmp_engine,$(ENGINE_RTL),))
$(eval $(call synth_level,dcmp_cluster,dcmp_cluster,$(CLUSTER_RTL),$(call synth_blackbox,dcmp_engine)))

# Trial widths of the engine beside its default, by a parameter of this
# run alone
PARSE_WIDTHS := 16
$(foreach width,$(PARSE_WIDTHS),$(eval $(call synth_level,dcmp_engine_w$(width),dcmp_engine,$(ENGINE_RTL),\
  $(call synth_parameter,PARSE_WIDTH=$(width)))))

.PHONY: synth synth-engine synth-cluster synth-widths
synth: synth-engine synth-cluster
synth-engine: synth-dcmp_engine
synth-cluster: synth-dcmp_cluster
synth-widths: $(foreach width,$(PARSE_WIDTHS),synth-dcmp_engine_w$(width))

# ======================================================================
# Simulation
# ======================================================================

# Each level's testbench in both simulators, and the four-state runs
.PHONY: sim
sim: sim-all

# ======================================================================
# Physical flow
# ======================================================================

include $(FLOW_DIR)/flow.mk
include $(FLOW_DIR)/route.mk

# ======================================================================
# Measurements of the targets that sign-off does not measure
# ======================================================================

CHECKS_DIR := checks
include $(CHECKS_DIR)/measure.mk
include $(CHECKS_DIR)/scan.mk
include $(CHECKS_DIR)/mutants.mk

# ======================================================================
# Equivalence
# ======================================================================

# The engine's last netlist of the flow that CI runs, and the stage that
# writes it
ENGINE_PLACED_NETLIST := $(PNR_DIR)/dcmp_engine/placed.v
ENGINE_PLACED_STAGE   := $(PNR_DIR)/dcmp_engine/place_detail.odb

# Scan is compared in functional mode: the enable held low and the scan
# outputs, which stitching drives, left out of the comparison. Both designs
# start from the reset, held for the specification's minimum core reset.
EQUIV_CLOCKS       := core_clk
EQUIV_CONSTANTS    := scan_en 0
EQUIV_RESET        := core_rst_n 0
EQUIV_RESET_CYCLES := 7
EQUIV_REMOVED      := scan_out
EQUIV_SOURCES   := $(TOOLS_DIR)/equiv/make_job.tcl $(TOOLS_DIR)/equiv/job.yaml.in $(TOOLS_DIR)/tools.mk \
                   $(TECH_DIR)/tech.sha

$(EQUIV_DIR)/dcmp_engine_ref/ref.sha: $(ENGINE_RTL) designs/dcmp_engine.json $(TOOLS_DIR)/tools.mk \
  $(TECH_DIR)/tech.sha
	$(call stamp_step,mkdir -p $(@D)/work && printf '%s\n' $(ENGINE_RTL) > $(@D)/work/files.txt && \
	  $(call equiv_reference,dcmp_engine,$(@D)/work/files.txt,$(@D)/work/ref.v,$(EQUIV_REMOVED)) \
	  > $(@D)/work/ref.log 2>&1 && \
	  $(call install_changed,$(@D)/work/ref.v,$(@D)/ref.v) && \
	  $(call install_changed,$(@D)/work/ref.v.boxes,$(@D)/ref.v.boxes))

$(EQUIV_DIR)/dcmp_engine_ref/ref.v: $(EQUIV_DIR)/dcmp_engine_ref/ref.sha ;

# equiv_commands: netlist, stages, work folder
equiv_commands = $(call equiv_job,dcmp_engine,$(1),$(EQUIV_DIR)/dcmp_engine_ref/ref.v,$(2),$(3),$(strip \
  $(EQUIV_CLOCKS)),$(EQUIV_CONSTANTS),$(EQUIV_RESET),$(EQUIV_RESET_CYCLES),$(EQUIV_REMOVED)) && \
  start=$$(date +%s) && \
  { $(call equiv_run,$(3)) || { echo "dcmp_engine: not proved equal, see $(3)/run.log"; exit 1; }; } && \
  echo "dcmp_engine: $(1) proved equal to the RTL in $$(( $$(date +%s) - start )) s"

$(EQUIV_DIR)/dcmp_engine_synth/equiv.sha: $(SYNTH_DIR)/dcmp_engine/synth.v \
  $(EQUIV_DIR)/dcmp_engine_ref/ref.v $(EQUIV_SOURCES)
	$(call stamp_step,$(call equiv_commands,$<,$(SYNTH_DIR)/dcmp_engine/stages,$(@D)))

$(EQUIV_DIR)/dcmp_engine_placed/equiv.sha: $(ENGINE_PLACED_STAGE) $(SYNTH_DIR)/dcmp_engine/synth.v \
  $(EQUIV_DIR)/dcmp_engine_ref/ref.v $(EQUIV_SOURCES)
	$(call stamp_step,$(call equiv_commands,$(ENGINE_PLACED_NETLIST),$(SYNTH_DIR)/dcmp_engine/stages,$(@D)))

.PHONY: equiv equiv-synth
equiv: $(EQUIV_DIR)/dcmp_engine_placed/equiv.sha
equiv-synth: $(EQUIV_DIR)/dcmp_engine_synth/equiv.sha

# ======================================================================
# Hand-off views
# ======================================================================

# Each level's database, DEF, GDS, LEF, Liberty by corner, netlist, SPEF and
# SDC by mode. The kit has one set of extraction rules, so one SPEF serves
# every corner. Beside the committed SDC, each mode has one written from the
# routed layout at each sign-off corner, with the port delays resolved.
VIEW_CORNERS := slow typical fast

# view_files: level
view_files = $(call final_dir,$(1))/final.odb $(call final_dir,$(1))/final.def \
  $(call final_dir,$(1))/final.gds $(call final_dir,$(1))/final.v $(call final_dir,$(1))/final.spef \
  $(VIEWS_DIR)/$(1)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).lib) \
  $(SDC_DIR)/$(1).sdc $(SDC_DIR)/$(1)_shift.sdc \
  $(foreach mode,func shift,$(foreach corner,slow fast,$(VIEWS_DIR)/$(1)/$(1)_$(mode)_$(corner).sdc))

define handoff_level
$(HANDOFF_DIR)/$(1)/handoff.sha: $(call view_files,$(1))
	$$(call stamp_step,mkdir -p $(HANDOFF_DIR)/$(1) && \
	  $(foreach file,$(call view_files,$(1)),$$(call install_changed,$(file),$(HANDOFF_DIR)/$(1)/$(notdir $(file))) &&) true)

.PHONY: views-$(1)
views-$(1): $(HANDOFF_DIR)/$(1)/handoff.sha
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

.PHONY: views
views: $(foreach level,$(LEVELS),views-$(level))

# ======================================================================
# Sign-off
# ======================================================================

# signoff_level: level, what the early run reads
define signoff_level
.PHONY: signoff-$(1) early-$(1) lock-$(1)

# Whole sign-off, from the routed database and views
signoff-$(1): views-$(1)
	$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS_$(1)) $(SIGNOFF_OPTIONS)

# Constraints and taps before routing
early-$(1): $(2)
	$(SIGNOFF) run signoff/$(1).toml --early $(patsubst %.odb,%.def,$(subst place_detail,placed,$(2)))

# Lock, design, bench, coverage and mutants
lock-$(1):
	$(SIGNOFF) run signoff/$(1).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$(1).bench
endef

# The engine is judged early on its placed layout, the top on its
# synthesized netlist.
$(eval $(call signoff_level,dcmp_engine,$(ENGINE_PLACED_STAGE)))
$(eval $(call signoff_level,dcmp_cluster,$(SYNTH_DIR)/dcmp_cluster/synth.v))

# The top is judged after its scripted change on the routed database
signoff-dcmp_cluster: eco-cluster

# Every level's whole run, and the project's own scripts; a failure of one
# does not stop the others, and any failure fails the target. The engine's
# run goes beside the top's layout, and the measurements, which read the
# whole runs' extraction and figures, follow the top's run, so that no two
# whole runs or timing sessions share the memory. SIGNOFF_OPTIONS=--record
# renews the figures of runs/signoff.csv.
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) views-dcmp_engine || status=1; \
	$(MAKE) signoff-dcmp_engine & engine=$$!; \
	$(MAKE) -k -j 2 views-dcmp_cluster xcheck-engine xcheck-cluster scan-shift || status=1; \
	wait $$engine || status=1; \
	$(MAKE) signoff-dcmp_cluster || status=1; \
	$(MAKE) -k measure || status=1; \
	exit $$status

# ======================================================================
# Continuous integration
# ======================================================================

.PHONY: ci model-test
ci: model-test $(foreach level,$(LEVELS),lock-$(level))
	$(MAKE) pnr-engine
	$(MAKE) equiv
	$(MAKE) early-dcmp_engine early-dcmp_cluster
	$(MAKE) pnr-check
	$(MAKE) xcheck-engine xcheck-cluster
	$(MAKE) -j 4 mutant-proofs

# Reference model against the Snappy library, and the case files against
# a fresh run of their generator
model-test:
	python3 -m pytest -q tests/test_model.py

# ======================================================================
# Housekeeping
# ======================================================================

.PHONY: tech versions clean help
tech: $(TECH_DIR)/tech.sha

versions:
	@$(SYNTH_VERSION) | head -1
	@$(PNR_VERSION) | head -1
	@$(SIM_VERSION) | head -1
	@$(EQUIV_VERSION) | head -1

clean:
	rm -rf $(TECH_DIR) $(SYNTH_DIR) $(EQUIV_DIR) $(HANDOFF_DIR)

help:
	@echo "tech                    technology set-up from the installed kit"
	@echo "versions                versions of the tools"
	@echo "synth                   synthesis of both levels (synth-engine, synth-cluster)"
	@echo "synth-widths            engine at the trial parse widths $(PARSE_WIDTHS)"
	@echo "sim                     testbenches of both levels (sim-engine, sim-cluster, xcheck-LEVEL)"
	@echo "pnr-engine, pnr-cluster physical flow through detailed placement"
	@echo "equiv-synth, equiv      engine netlist after synthesis, after placement, against the RTL"
	@echo "views                   hand-off views of both levels"
	@echo "early-LEVEL             constraints and taps before routing"
	@echo "signoff                 sign-off of every level"
	@echo "ci                      the checks of continuous integration"

# The own scripts of a whole run read the finished layouts
scan-shift-engine: | views-dcmp_engine
scan-shift-cluster: | views-dcmp_engine views-dcmp_cluster
measure-vt: | views-dcmp_engine views-dcmp_cluster
