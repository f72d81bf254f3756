# ----------------------------------------------------------------------
# route.mk    Router command line for the stages after placement
# ----------------------------------------------------------------------

ROUTE_THREADS ?= 8

# The router builds a clock latency set on a pin as skew of the tree
# with this option of its own.
ROUTE_CLOCK_SKEW := -latency_as_skew

# The router's own command that keeps chosen nets to a range of layers
ROUTE_NET_LAYERS := $(abspath $(TOOLS_DIR)/pnr/net_layers.tcl)

# The router's own rule and wiring checks of the routed wires
ROUTE_CHECKS := $(abspath $(TOOLS_DIR)/pnr/route_checks.tcl)

# route_run: script, log
route_run = CLOCK_SKEW_OPTIONS='$(ROUTE_CLOCK_SKEW)' NET_LAYERS_SCRIPT=$(ROUTE_NET_LAYERS) \
  ROUTE_CHECKS_SCRIPT=$(ROUTE_CHECKS) ESTIMATE_RULES_SCRIPT=$(PNR_ESTIMATE_RULES) \
  $(PNR_TOOL) -threads $(ROUTE_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null
