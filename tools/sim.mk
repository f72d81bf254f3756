# ---------------------------------------------------------------------------
# sim.mk    Testbench builds and runs in both simulators
# ---------------------------------------------------------------------------

SIM_BUILD    ?= build/bench
SIM_THREADS  ?= 4
SIM_SEED     ?= 1
SIM_RUNNER   := python3 tools/sim/run_bench.py
SIM_KIT      := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_MACROS   := --macro-model tb/models/fakeram_256x128.sv
SIM_COMMON   := --threads $(SIM_THREADS) --seed $(SIM_SEED) --kit-cells $(SIM_KIT) $(SIM_MACROS)

.PHONY: sim-engine sim-cluster sim-engine-poppy sim-cluster-poppy xcheck-engine xcheck-cluster sim-all sim-seeds

# ===========================================================================
# Every run of each level's testbench, two-state
# ===========================================================================

sim-engine:
	$(SIM_RUNNER) designs/dcmp_engine.json --simulator verilator --build $(SIM_BUILD)/engine $(SIM_COMMON)

sim-cluster:
	$(SIM_RUNNER) designs/dcmp_cluster.json --simulator verilator --build $(SIM_BUILD)/cluster $(SIM_COMMON)

# ===========================================================================
# Every run of both testbenches at other seeds
# ===========================================================================

# Each seed draws the benches' random stimulus afresh and gives the
# registers' unknown start values another random draw.
SIM_SEEDS ?= 2 3 4 5 6 7 8 9 10 11

sim-seeds:
	@for seed in $(SIM_SEEDS); do \
	  for level in engine cluster; do \
	    echo "$$level, seed $$seed"; \
	    $(SIM_RUNNER) designs/dcmp_$$level.json --simulator verilator --build $(SIM_BUILD)/seeds_$$level $(SIM_COMMON) \
	      --extra-plusargs "+seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2" || exit 1; \
	  done; \
	done

# ===========================================================================
# The same testbenches in four states
# ===========================================================================

# SIM_RUNS selects runs by index, for example SIM_RUNS="0 3"
SIM_RUNS     ?=
SIM_SELECT   := $(foreach run,$(SIM_RUNS),--run $(run))

sim-engine-poppy:
	$(SIM_RUNNER) designs/dcmp_engine.json --simulator poppy --build $(SIM_BUILD)/engine_poppy $(SIM_COMMON) $(SIM_SELECT)

sim-cluster-poppy:
	$(SIM_RUNNER) designs/dcmp_cluster.json --simulator poppy --build $(SIM_BUILD)/cluster_poppy $(SIM_COMMON) $(SIM_SELECT)

# ===========================================================================
# Four-state runs with no unknown control output after reset
# ===========================================================================

xcheck-engine:
	$(SIM_RUNNER) designs/dcmp_engine.json --simulator poppy --build $(SIM_BUILD)/xcheck_engine $(SIM_COMMON) \
	  --bench-top engine_xcheck_tb --bench-file tb/dcmp_tb_pkg.sv --bench-file tb/engine_xcheck_tb.sv --plusargs ""

xcheck-cluster:
	$(SIM_RUNNER) designs/dcmp_cluster.json --simulator poppy --build $(SIM_BUILD)/xcheck_cluster $(SIM_COMMON) \
	  --bench-top cluster_xcheck_tb --bench-file tb/dcmp_tb_pkg.sv --bench-file tb/cluster_xcheck_tb.sv --plusargs ""

sim-all: sim-engine sim-cluster xcheck-engine xcheck-cluster
