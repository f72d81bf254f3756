# ----------------------------------------------------------------------
# route.mk    Physical flow stages, clock tree to hand-off views
# ----------------------------------------------------------------------

VIEWS_DIR ?= $(BUILD)/views
PYTHON    ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

include $(TOOLS_DIR)/pnr/route.mk

ROUTE_STAGES := cts route_global route_detail final
ROUTE_COMMON  = $(PNR_COMMON) $(TECH_DIR)/cts_cells.txt $(TECH_DIR)/hold_cells.txt $(FLOW_DIR)/lib/repair_cells.tcl \
                $(TOOLS_DIR)/pnr/route.mk $(TOOLS_DIR)/pnr/route_checks.tcl

# A level with a scripted change on its routed database hands off the
# changed layout.
ECO_LEVELS := dcmp_cluster
final_dir   = $(PNR_DIR)/$(1)$(if $(filter $(1),$(ECO_LEVELS)),_eco)

# ----------------------------------------------------------------------
# Stage rule
# ----------------------------------------------------------------------
# route_stage: block, stage, script, inputs. The stage's stamp holds the
# hash of its inputs' content, so a database that was written again with
# the same content starts no later stage.
define route_stage
$(PNR_DIR)/$(1)/$(2).sha: $(FLOW_DIR)/lib/$(3).tcl $(ROUTE_COMMON) $(FLOW_DIR)/$(1)/setup.tcl \
  $(FLOW_DIR)/$(1)/clock.tcl $(4)
	$$(call stamp_step,echo "$(1): $(2)" && start=$$$$(date +%s) && \
	  { $(call pnr_env,$(1)) $(call route_run,$(FLOW_DIR)/lib/$(3).tcl,$(PNR_DIR)/$(1)/$(2).log) || \
	    { echo "$(1): $(2) failed: see $(PNR_DIR)/$(1)/$(2).log"; exit 1; }; } && \
	  { $(call pnr_check_log,$(PNR_DIR)/$(1)/$(2).log) || \
	    { echo "$(1): $(2) has constraints that match nothing"; exit 1; }; } && \
	  echo "$(1): $(2) took $$$$(( $$$$(date +%s) - start )) s")

$(PNR_DIR)/$(1)/$(2).odb $(PNR_DIR)/$(1)/$(2).def: $(PNR_DIR)/$(1)/$(2).sha ;
endef

# route_level: block, placed database, extra GDS files, extra LEF files
define route_level
$(eval $(call route_stage,$(1),cts,cts,$(2)))
$(eval $(call route_stage,$(1),route_global,route_global,$(PNR_DIR)/$(1)/cts.odb))
$(eval $(call route_stage,$(1),route_detail,route_detail,$(PNR_DIR)/$(1)/route_global.odb))
$(eval $(call route_stage,$(1),final,finish,$(PNR_DIR)/$(1)/route_detail.odb))

$(PNR_DIR)/$(1)/final.v $(PNR_DIR)/$(1)/final.spef: $(PNR_DIR)/$(1)/final.sha ;

$(eval $(call gds_rule,$(PNR_DIR)/$(1),$(1),$(3),$(4)))

# Abstract and timing views, each corner in a session of its own
$(VIEWS_DIR)/$(1)/$(1).lef: $(call final_dir,$(1))/final.odb $(FLOW_DIR)/lib/views.tcl
	@mkdir -p $$(@D)
	VIEW=lef VIEWS_DIR=$(abspath $(VIEWS_DIR)/$(1)) $(call pnr_env,$(1)) STAGE_DIR=$(abspath $(call final_dir,$(1))) \
	  $(call route_run,$(FLOW_DIR)/lib/views.tcl,$(VIEWS_DIR)/$(1)/$(1).lef.log)

$(foreach corner,slow typical fast,$(eval $(call view_corner,$(1),$(corner))))
$(foreach corner,slow fast,$(eval $(call view_sdc,$(1),func,$(SDC_DIR)/$(1).sdc,$(corner))))
$(foreach corner,slow fast,$(eval $(call view_sdc,$(1),shift,$(SDC_DIR)/$(1)_shift.sdc,$(corner))))

.PHONY: route-$(1) views-files-$(1)
route-$(1): $(PNR_DIR)/$(1)/final.gds
views-files-$(1): $(VIEWS_DIR)/$(1)/$(1).lef $(foreach corner,slow typical fast,$(VIEWS_DIR)/$(1)/$(1)_$(corner).lib) \
  $(foreach mode,func shift,$(foreach corner,slow fast,$(VIEWS_DIR)/$(1)/$(1)_$(mode)_$(corner).sdc))
$(foreach stage,$(ROUTE_STAGES),$(eval .PHONY: pnr-$(1)-$(stage))$(eval pnr-$(1)-$(stage): $(PNR_DIR)/$(1)/$(stage).sha))
endef

# gds_rule: folder, top, extra GDS files, extra LEF files. The layout is
# streamed with the cells' own layouts, through the platform's layer map.
define gds_rule
$(1)/final.gds: $(1)/final.def $(FLOW_DIR)/lib/gds_merge.py $(TECH_DIR)/lef.txt $(TECH_DIR)/gds.txt $(3) $(4)
	$(PYTHON) $(FLOW_DIR)/lib/gds_merge.py --def $$< --top $(2) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lefs $(TECH_DIR)/lef.txt --gds $(TECH_DIR)/gds.txt $(foreach file,$(3),--extra-gds $(file)) \
	  $(foreach file,$(4),--extra-lef $(file)) --allow-empty 'fakeram_.*' --out $$@.part > $(1)/final.gds.log
	mv $$@.part $$@
endef

# eco_level: block, extra GDS files, extra LEF files. The change runs on
# the routed database and writes its layout to a folder of its own.
define eco_level
$(PNR_DIR)/$(1)_eco/final.sha: $(PNR_DIR)/$(1)/final.sha $(FLOW_DIR)/lib/eco.tcl $(FLOW_DIR)/$(1)/eco.tcl \
  $(ROUTE_COMMON) $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/$(1)/clock.tcl
	$$(call stamp_step,echo "$(1): eco" && start=$$$$(date +%s) && \
	  { $(call pnr_env,$(1)) STAGE_DIR=$(abspath $(PNR_DIR)/$(1)_eco) ECO_SOURCE_DIR=$(abspath $(PNR_DIR)/$(1)) \
	    $(call route_run,$(FLOW_DIR)/lib/eco.tcl,$(PNR_DIR)/$(1)_eco/eco.log) || \
	    { echo "$(1): eco failed: see $(PNR_DIR)/$(1)_eco/eco.log"; exit 1; }; } && \
	  echo "$(1): eco took $$$$(( $$$$(date +%s) - start )) s")

$(PNR_DIR)/$(1)_eco/final.odb $(PNR_DIR)/$(1)_eco/final.def $(PNR_DIR)/$(1)_eco/final.v \
  $(PNR_DIR)/$(1)_eco/final.spef: $(PNR_DIR)/$(1)_eco/final.sha ;

$(eval $(call gds_rule,$(PNR_DIR)/$(1)_eco,$(1),$(2),$(3)))
endef

# block_views: level, corner. The timing views of the blocks inside a level.
block_views = $(if $(filter dcmp_cluster,$(1)),$(VIEWS_DIR)/dcmp_engine/dcmp_engine_$(2).lib)

# view_corner: block, corner
define view_corner
$(VIEWS_DIR)/$(1)/$(1)_$(2).lib: $(call final_dir,$(1))/final.odb $(call final_dir,$(1))/final.spef \
  $(FLOW_DIR)/lib/views.tcl $(FLOW_DIR)/$(1)/clock.tcl $(TECH_DIR)/lib_$(2).txt $(call block_views,$(1),$(2))
	@mkdir -p $$(@D)
	VIEW=$(2) VIEWS_DIR=$(abspath $(VIEWS_DIR)/$(1)) $(call pnr_env,$(1)) STAGE_DIR=$(abspath $(call final_dir,$(1))) \
	  $(if $(call block_views,$(1),$(2)),BLOCK_VIEWS="$(abspath $(call block_views,$(1),$(2)))") \
	  $(call route_run,$(FLOW_DIR)/lib/views.tcl,$(VIEWS_DIR)/$(1)/$(1)_$(2).log)
endef

# view_sdc: block, mode, committed constraints, corner. The constraints are
# read on the routed layout at one corner and written with every port delay
# resolved. Each corner has its own file, because the register nearest the
# mean clock arrival can differ between corners.
define view_sdc
$(VIEWS_DIR)/$(1)/$(1)_$(2)_$(4).sdc: $(call final_dir,$(1))/final.odb $(call final_dir,$(1))/final.spef $(3) \
  $(FLOW_DIR)/lib/handoff_sdc.tcl $(TECH_DIR)/lib_$(4).txt $(call block_views,$(1),$(4))
	@mkdir -p $$(@D)
	$(call pnr_env,$(1)) STAGE_DIR=$(abspath $(call final_dir,$(1))) SDC_FILE=$(abspath $(3)) VIEW_CORNER=$(4) \
	  HANDOFF_SDC=$(abspath $(VIEWS_DIR)/$(1)/$(1)_$(2)_$(4).sdc) \
	  $(if $(call block_views,$(1),$(4)),BLOCK_VIEWS="$(abspath $(call block_views,$(1),$(4)))") \
	  $(call route_run,$(FLOW_DIR)/lib/handoff_sdc.tcl,$(VIEWS_DIR)/$(1)/$(1)_$(2)_$(4).sdc.log) && \
	  $(call pnr_check_log,$(VIEWS_DIR)/$(1)/$(1)_$(2)_$(4).sdc.log)
endef

# ----------------------------------------------------------------------
# Engine and cluster top
# ----------------------------------------------------------------------
ENGINE_VIEWS := $(VIEWS_DIR)/dcmp_engine/dcmp_engine.lef

$(eval $(call route_level,dcmp_engine,$(ENGINE)/place_detail.odb,,))
$(eval $(call route_level,dcmp_cluster,$(CLUSTER)/place_detail.odb,$(ENGINE)/final.gds,$(ENGINE_VIEWS)))

$(eval $(call eco_level,dcmp_engine,,))
$(eval $(call eco_level,dcmp_cluster,$(ENGINE)/final.gds,$(ENGINE_VIEWS)))

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------
.PHONY: route-engine route-cluster route-pictures eco-engine eco-cluster
route-engine: route-dcmp_engine views-files-dcmp_engine
route-cluster: route-dcmp_cluster views-files-dcmp_cluster
eco-engine: $(PNR_DIR)/dcmp_engine_eco/final.gds
eco-cluster: $(PNR_DIR)/dcmp_cluster_eco/final.gds

# Pictures of the handed-off layouts for the documents
IMAGES_DIR   ?= doc/images
ENGINE_FINAL  = $(call final_dir,dcmp_engine)/final.def
CLUSTER_FINAL = $(call final_dir,dcmp_cluster)/final.def
route-pictures: $(ENGINE_FINAL)
	$(call PICTURE,$(ENGINE_FINAL),,$(IMAGES_DIR)/engine_placed.png)
	@if [ -f $(CLUSTER_FINAL) ]; then \
	  $(call PICTURE,$(CLUSTER_FINAL),$(abspath $(ENGINE_VIEWS)),$(IMAGES_DIR)/cluster_placed.png,\
	    $(ENGINE_FINAL),$(IMAGES_DIR)/cluster_small.png); fi
