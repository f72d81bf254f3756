# ----------------------------------------------------------------------
# dcmp_engine.limits.toml    Engine partition limits of the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 56000

# Clocks by mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Layers
[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Engine share of the 2.5% static drop
[limits]
ir_drop_pct = 0.8

# Window macro power
[power]
macro_mw.fakeram_256x128 = 3.0

# Copy latency bound
[[goal]]
figure = "bench_copy_latency_cycles"
max    = 13

# Outline frozen at RTL freeze, 260.928 um x 260.820 um
[[goal]]
figure = "die_area_um2"
max    = 68056
