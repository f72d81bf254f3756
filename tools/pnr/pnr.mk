# ----------------------------------------------------------------------
# pnr.mk    Place-and-route tool command line and log checks
# ----------------------------------------------------------------------

PNR_TOOL    ?= laypnr
PNR_THREADS ?= 4

# The router's own command that has its wire estimates worked out from the
# kit's extraction rules, for a level that asks for it
PNR_ESTIMATE_RULES := $(abspath $(TOOLS_DIR)/pnr/estimate_rules.tcl)

# pnr_run: script, log
pnr_run = ESTIMATE_RULES_SCRIPT=$(PNR_ESTIMATE_RULES) $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null

# Constraints that match nothing or do nothing fail the stage
PNR_UNMATCHED := STA-03(49|5[0-9]|6[0-9])|STA-047[0-9]

# pnr_check_log: log
pnr_check_log = ! grep -E '$(PNR_UNMATCHED)' $(1)
