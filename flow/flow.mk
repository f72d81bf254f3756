# ----------------------------------------------------------------------
# flow.mk    Physical flow stages, floorplan to detailed placement
# ----------------------------------------------------------------------

FLOW_DIR     ?= flow
BUILD        ?= build
TOOLS_DIR    ?= tools
TECH_DIR     ?= $(BUILD)/tech
PNR_DIR      ?= $(BUILD)/pnr
SYNTH_DIR    ?= $(BUILD)/synth
SDC_DIR      ?= constraints
CHECKS_DIR   ?= checks
VIEWS_DIR    ?= $(BUILD)/views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include $(TOOLS_DIR)/pnr/pnr.mk

PNR_STAGES := floorplan pdn place_global place_repair place_detail
PNR_TECH   := $(TECH_DIR)/lef.txt $(TECH_DIR)/lib_slow.txt $(TECH_DIR)/lib_fast.txt \
              $(TECH_DIR)/dont_use.txt $(TECH_DIR)/layer_rc.tcl \
              $(TECH_DIR)/route_estimate.rules
PNR_COMMON := $(FLOW_DIR)/lib/setup.tcl $(PNR_TECH) $(TOOLS_DIR)/pnr/estimate_rules.tcl

# ----------------------------------------------------------------------
# Stage rule
# ----------------------------------------------------------------------
# pnr_env: block. Paths and the block that the stage scripts read.
pnr_env = DESIGN=$(1) TECH_DIR=$(abspath $(TECH_DIR)) PLATFORM_DIR=$(PLATFORM_DIR) \
  STAGE_DIR=$(abspath $(PNR_DIR)/$(1)) SDC_FILE=$(abspath $(SDC_DIR)/$(1).sdc) \
  NETLIST=$(abspath $(SYNTH_DIR)/$(1)/synth.v) ENGINE_VIEWS_DIR=$(abspath $(VIEWS_DIR)/dcmp_engine)

# pnr_stage: block, stage, inputs. Each stage reads the database of the
# one before it, so make restarts from the first stage whose inputs
# changed.
define pnr_stage
$(PNR_DIR)/$(1)/$(2).odb: $(FLOW_DIR)/lib/$(2).tcl $(PNR_COMMON) $(FLOW_DIR)/$(1)/setup.tcl $(3)
	@mkdir -p $(PNR_DIR)/$(1)
	@echo "$(1): $(2)"
	@start=$$$$(date +%s); \
	$(call pnr_env,$(1)) $(call pnr_run,$(FLOW_DIR)/lib/$(2).tcl,$(PNR_DIR)/$(1)/$(2).log) || \
	{ echo "$(1): $(2) failed, see $(PNR_DIR)/$(1)/$(2).log"; exit 1; }; \
	$(call pnr_check_log,$(PNR_DIR)/$(1)/$(2).log) || \
	{ echo "$(1): $(2) has constraints that match nothing"; rm -f $$@; exit 1; }; \
	echo "$(1): $(2) took $$$$(( $$$$(date +%s) - start )) s"
endef

# ----------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------
ENGINE := $(PNR_DIR)/dcmp_engine

$(eval $(call pnr_stage,dcmp_engine,floorplan,$(SYNTH_DIR)/dcmp_engine/synth.v $(SDC_DIR)/dcmp_engine.sdc \
  $(FLOW_DIR)/dcmp_engine/floorplan.tcl $(FLOW_DIR)/lib/scan_swap.tcl))
$(eval $(call pnr_stage,dcmp_engine,pdn,$(ENGINE)/floorplan.odb $(FLOW_DIR)/dcmp_engine/pdn.tcl))
$(eval $(call pnr_stage,dcmp_engine,place_global,$(ENGINE)/pdn.odb $(FLOW_DIR)/lib/scan_stitch.tcl \
  $(FLOW_DIR)/lib/flow_checks.tcl))
$(eval $(call pnr_stage,dcmp_engine,place_repair,$(ENGINE)/place_global.odb))
$(eval $(call pnr_stage,dcmp_engine,place_detail,$(ENGINE)/place_repair.odb $(FLOW_DIR)/lib/flow_checks.tcl))

# Routed engine views that the top reads, from the stages after placement
ENGINE_VIEW_FILES := $(VIEWS_DIR)/dcmp_engine/dcmp_engine.lef \
  $(VIEWS_DIR)/dcmp_engine/dcmp_engine_slow.lib $(VIEWS_DIR)/dcmp_engine/dcmp_engine_fast.lib

# ----------------------------------------------------------------------
# Cluster top
# ----------------------------------------------------------------------
CLUSTER := $(PNR_DIR)/dcmp_cluster

$(eval $(call pnr_stage,dcmp_cluster,floorplan,$(SYNTH_DIR)/dcmp_cluster/synth.v $(SDC_DIR)/dcmp_cluster.sdc \
  $(FLOW_DIR)/dcmp_cluster/floorplan.tcl $(FLOW_DIR)/lib/scan_swap.tcl $(ENGINE_VIEW_FILES)))
$(eval $(call pnr_stage,dcmp_cluster,pdn,$(CLUSTER)/floorplan.odb $(FLOW_DIR)/dcmp_cluster/pdn.tcl))
$(eval $(call pnr_stage,dcmp_cluster,place_global,$(CLUSTER)/pdn.odb $(FLOW_DIR)/lib/scan_stitch.tcl \
  $(FLOW_DIR)/lib/flow_checks.tcl))
$(eval $(call pnr_stage,dcmp_cluster,place_repair,$(CLUSTER)/place_global.odb))
$(eval $(call pnr_stage,dcmp_cluster,place_detail,$(CLUSTER)/place_repair.odb $(FLOW_DIR)/lib/flow_checks.tcl))

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------
.PHONY: pnr-engine pnr-engine-global pnr-cluster pnr-check pnr-pictures pnr-report pnr-report-cluster
$(foreach stage,$(PNR_STAGES),$(eval .PHONY: pnr-dcmp_engine-$(stage) pnr-dcmp_cluster-$(stage)))
$(foreach stage,$(PNR_STAGES),$(eval pnr-dcmp_engine-$(stage): $(ENGINE)/$(stage).odb))
$(foreach stage,$(PNR_STAGES),$(eval pnr-dcmp_cluster-$(stage): $(CLUSTER)/$(stage).odb))

pnr-engine-global: $(ENGINE)/place_global.odb
pnr-engine: $(ENGINE)/place_detail.odb
pnr-cluster: $(CLUSTER)/place_detail.odb

# Placed timing and congestion
$(ENGINE)/reports/place.log: $(ENGINE)/place_detail.odb $(FLOW_DIR)/lib/report_place.tcl
	@mkdir -p $(@D)
	@echo "dcmp_engine: placement reports in $(@D)"
	@$(call pnr_env,dcmp_engine) $(call pnr_run,$(FLOW_DIR)/lib/report_place.tcl,$@)
$(CLUSTER)/reports/place.log: $(CLUSTER)/place_detail.odb $(FLOW_DIR)/lib/report_place.tcl
	@mkdir -p $(@D)
	@echo "dcmp_cluster: placement reports in $(@D)"
	@$(call pnr_env,dcmp_cluster) $(call pnr_run,$(FLOW_DIR)/lib/report_place.tcl,$@)
pnr-report: $(ENGINE)/reports/place.log
pnr-report-cluster: $(CLUSTER)/reports/place.log

# Floorplan and scan targets of the placed levels
pnr-check: $(ENGINE)/place_detail.odb
	python3 $(CHECKS_DIR)/floorplan_check.py --block dcmp_engine --def $(ENGINE)/placed.def \
	  --lefs $(TECH_DIR)/lef.txt --settings $(FLOW_DIR)/dcmp_engine/setup.tcl
	@if [ -f $(CLUSTER)/placed.def ]; then \
	  python3 $(CHECKS_DIR)/floorplan_check.py --block dcmp_cluster --def $(CLUSTER)/placed.def \
	    --lefs $(TECH_DIR)/lef.txt --extra-lef $(VIEWS_DIR)/dcmp_engine/dcmp_engine.lef \
	    --settings $(FLOW_DIR)/dcmp_cluster/setup.tcl; \
	fi

# Placement pictures. A picture of the top draws each engine's macros and
# cells from the engine's routed DEF.
# PICTURE: DEF, extra LEF files, picture, partition DEF, small picture
PICTURE = TECH_DIR=$(abspath $(TECH_DIR)) EXTRA_LEFS="$(2)" DEF_FILE=$(abspath $(1)) \
  IMAGE_FILE=$(abspath $(3)) PARTITION_DEF=$(if $(4),$(abspath $(4))) SMALL_IMAGE_FILE=$(if $(5),$(abspath $(5))) \
  QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(FLOW_DIR)/lib/picture.tcl > $(1:.def=.picture.log)
pnr-pictures:
	$(call PICTURE,$(ENGINE)/place_detail.def,,$(ENGINE)/place_detail.png)
	@if [ -f $(CLUSTER)/place_detail.def ]; then \
	  $(call PICTURE,$(CLUSTER)/place_detail.def,$(abspath $(VIEWS_DIR)/dcmp_engine/dcmp_engine.lef),\
	    $(CLUSTER)/place_detail.png,$(ENGINE)/final.def); fi
