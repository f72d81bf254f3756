# ----------------------------------------------------------------------
# tools.mk    Tool names and command lines
# ----------------------------------------------------------------------

TOOLS_DIR ?= tools
THREADS   ?= 4

# ======================================================================
# Synthesis
# ======================================================================

SYNTH_TOOL    := gatesyn
SYNTH_VERSION  = $(SYNTH_TOOL) --version

# synth_run: top, output folder, SDC, file list, extra options
synth_run = $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl -top $(1) -out $(2) -tech $(TECH_DIR) -sdc $(3) \
  -files $(4) -threads $(THREADS) $(5) > $(2)/synth.log 2>&1

# Synthesis warnings that stop a build: a constraint it could not run
SYNTH_FATAL := SDC-002

# synth_check_log: log
synth_check_log = ! grep -E '$(SYNTH_FATAL)' $(1)

# synth_blackbox: module, as an extra option of synth_run
synth_blackbox = -blackbox $(1)

# synth_parameter: name=value, as an extra option of synth_run
synth_parameter = -parameter $(1)

# ======================================================================
# Equivalence
# ======================================================================

EQUIV_TOOL    := eqcheck
EQUIV_VERSION  = $(EQUIV_TOOL) --version

# Libraries of the check: the slow corner's, as a shell word list
EQUIV_LIBS = $$(grep -v '^\#' $(TECH_DIR)/lib_slow.txt | tr '\n' ' ')

# equiv_reference: top, file list, output, removed ports
equiv_reference = $(SYNTH_TOOL) ref --top $(1) $$(grep -v '^\#' $(TECH_DIR)/lib_slow.txt | sed 's/^/--lib /') \
  $(foreach port,$(4),--remove-port $(port)) --threads $(THREADS) --findings $(3).findings \
  -o $(3) $$(grep -v '^\#' $(2))

# equiv_job: top, netlist, reference, stages, work folder, clocks, constants, reset, reset cycles,
# removed ports
equiv_job = tclsh $(TOOLS_DIR)/equiv/make_job.tcl -top $(1) -netlist $(2) -reference $(3) -stages $(4) \
  -work $(5) -clocks '$(6)' -constants '$(7)' -reset '$(8)' -reset_cycles $(9) -remove '$(10)' \
  -libs "$(EQUIV_LIBS)" -threads $(THREADS) -budget $(EQUIV_BUDGET) -template $(TOOLS_DIR)/equiv/job.yaml.in

# Wall-clock budget of one proof, in seconds
EQUIV_BUDGET := 2400

# equiv_run: work folder. The checker runs in the real folder, never
# through a link, and reads its inputs one folder below.
equiv_run = ( cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 )

# ======================================================================
# Simulation and layout
# ======================================================================

# The simulator's command lines stand in sim.mk, the router's in
# pnr/pnr.mk, which the physical flow includes.
include $(TOOLS_DIR)/sim.mk

PNR_VERSION = laypnr --version
SIM_VERSION = poppy --version
