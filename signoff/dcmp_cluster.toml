# ----------------------------------------------------------------------
# dcmp_cluster.toml    Sign-off configuration of the cluster top
# ----------------------------------------------------------------------

include  = ["signoff/dcmp_cluster.limits.toml", "signoff/dcmp_cluster.bumps.toml"]
design   = "designs/dcmp_cluster.json"
patience = 4

related_clocks = [["core_clk", "csr_clk"]]

[files]
synth = "build/synth/dcmp_cluster/synth.v"
def   = "build/pnr/dcmp_cluster_eco/final.def"
gds   = "build/pnr/dcmp_cluster_eco/final.gds"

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
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Scan ports in the functional mode carry nothing and keep a tenth
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 10]
output_pct = [0, 10]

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

# Structure
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where the top's scan chain 3 passes from core_clk to csr_clk"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
          "s_axil_wstrb[2]", "s_axil_wstrb[3]",
          "s_axil_wdata[2]", "s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]",
          "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]",
          "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
          "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "address bits 1:0 select a byte of a 32-bit register and are ignored, and no writable register field lies in data bits 7:2 or 31:16 (the interface specification's register map)"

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

# Each engine at its own sign-off workload power
[power]
macro_mw.dcmp_engine = 111.85
