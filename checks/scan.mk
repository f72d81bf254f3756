# ----------------------------------------------------------------------
# scan.mk    Scan shift simulation of both levels
# ----------------------------------------------------------------------

BUILD      ?= build
TOOLS_DIR  ?= tools
CHECKS_DIR ?= checks
PNR_DIR    ?= $(BUILD)/pnr
SCAN_DIR   ?= $(BUILD)/scan

include $(TOOLS_DIR)/sim/scan.mk

# ======================================================================
# Models
# ======================================================================

# Cells from the kit's typical Liberty, every threshold voltage
SCAN_LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBERTY     := $(foreach family,AO INVBUF OA SIMPLE SEQ,$(foreach vt,RVT LVT SLVT,\
                      $(wildcard $(SCAN_LIBERTY_DIR)/asap7sc7p5t_$(family)_$(vt)_TT_nldm_*.lib*)))
SCAN_MACRO_MODEL := tb/models/fakeram_256x128.sv

# ======================================================================
# Shift runs
# ======================================================================

SCAN_ENGINE_STAGES ?= placed final
SCAN_CLUSTER_STAGE ?= placed

# Resets are held inactive, so that only the test enable keeps the clock
# gates open.
scan_shift = python3 $(CHECKS_DIR)/scan_shift.py --simulator '$(SCAN_SIMULATOR)' \
  $(foreach file,$(SCAN_LIBERTY),--liberty $(file)) --macro-model $(SCAN_MACRO_MODEL) \
  --scan-enable scan_en

.PHONY: scan-shift scan-shift-engine scan-shift-cluster

scan-shift: scan-shift-engine scan-shift-cluster

scan-shift-engine:
	@failed=0; \
	$(foreach stage,$(SCAN_ENGINE_STAGES),$(scan_shift) --level dcmp_engine --chains 8 --hold-high core_rst_n \
	  --netlist $(PNR_DIR)/dcmp_engine/$(stage).v --work $(SCAN_DIR)/dcmp_engine_$(stage) || failed=1;) \
	exit $$failed

# The engines are stand-ins here, and their pins are checked against
# the top's scan bits 4 + 8e + k
scan-shift-cluster:
	$(scan_shift) --level dcmp_cluster --chains 4 --hold-high core_rst_n --hold-high csr_rst_n \
	  --netlist $(PNR_DIR)/dcmp_cluster/$(SCAN_CLUSTER_STAGE).v \
	  --block dcmp_engine --block-netlist $(PNR_DIR)/dcmp_engine/placed.v --block-chains 8 --block-clock core_clk \
	  --work $(SCAN_DIR)/dcmp_cluster_$(SCAN_CLUSTER_STAGE)
