# ----------------------------------------------------------------------
# dcmp_cluster.toml    Sign-off configuration of the cluster top
# ----------------------------------------------------------------------

include  = "signoff/dcmp_cluster.limits.toml"
design   = "designs/dcmp_cluster.json"
patience = 4

related_clocks = [["core_clk", "csr_clk"]]

[files]
synth = "build/synth/dcmp_cluster/synth.v"
def   = "build/pnr/dcmp_cluster/final.def"
gds   = "build/pnr/dcmp_cluster/final.gds"

# Resets and scan: the core reset a quarter of core_clk, the rest half of
# their own clock
[[timing.port]]
name      = "core_rst_n"
input_pct = [0, 25]

[[timing.port]]
name      = "csr_rst_n"
input_pct = [0, 50]

[[timing.port]]
name       = "scan_*"
input_pct  = [0, 50]
output_pct = [0, 50]

# Shift mode keeps the functional budgets
[[timing.port]]
name      = "s_axis_tready"
modes     = ["shift"]
output_ns = [0.0, 0.420]

[[timing.port]]
name     = "s_axis_*"
modes    = ["shift"]
input_ns = [0.0, 0.420]

[[timing.port]]
name     = "m_axis_tready"
modes    = ["shift"]
input_ns = [0.0, 0.609]

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
output_ns = [0.0, 0.609]

[[timing.port]]
name      = "s_axil_*"
modes     = ["shift"]
input_ns  = [0.0, 0.750]
output_ns = [0.0, 0.750]

# Engine partition, hardened
[[macro]]
name = "dcmp_engine"
lef  = "build/views/dcmp_engine/dcmp_engine.lef"
gds  = "build/pnr/dcmp_engine/final.gds"
lib  = { slow = "build/views/dcmp_engine/dcmp_engine_slow.lib", typical = "build/views/dcmp_engine/dcmp_engine_typical.lib", fast = "build/views/dcmp_engine/dcmp_engine_fast.lib" }

# Window SRAM inside each engine
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/dcmp_cluster.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dcmp_cluster_shift.sdc"]

# Scan is stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after global placement"
