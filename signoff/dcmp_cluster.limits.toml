# ----------------------------------------------------------------------
# dcmp_cluster.limits.toml    Cluster top-level limits of the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 32000

# Clocks by mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.9375
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "csr_clk"
modes          = ["func"]
period_ns      = 1.875
uncertainty_ns = [0.008, 0.056]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "csr_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.056]

# Ingress
[[timing.port]]
name      = "s_axis_tready"
modes     = ["func"]
output_ns = [0.0, 0.420]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name     = "s_axis_*"
modes    = ["func"]
input_ns = [0.0, 0.420]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5

# Egress
[[timing.port]]
name     = "m_axis_tready"
modes    = ["func"]
input_ns = [0.0, 0.609]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 5

[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
output_ns = [0.0, 0.609]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Register slave
[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Every other port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Layers
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Top share of the 2.5% static drop
[limits]
ir_drop_pct = 1.7

# Sustained egress throughput
[[goal]]
figure = "bench_egress_bytes_per_cycle_per_offset"
min    = 3.5

# Outline frozen at RTL freeze, 1,118.880 um x 671.220 um
[[goal]]
figure = "die_area_um2"
max    = 751015
