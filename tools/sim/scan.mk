# ---------------------------------------------------------------------------
# scan.mk    Simulator command of the scan shift check
# ---------------------------------------------------------------------------

SCAN_SIM_THREADS ?= 4

# Four states, every flop unknown at the start. The check fills in its
# file list for {files} and its bench for {top}.
SCAN_SIMULATOR = poppy sim -f {files} --top {top} --seed 1 --threads $(SCAN_SIM_THREADS)
