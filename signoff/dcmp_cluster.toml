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

# Bump feed points of the top grid, as flow/dcmp_cluster/pdn.tcl writes them
# (build/pnr/dcmp_cluster/bumps.toml): 16 um pads at 50 um per rail
[power]
sources.VDD = [["M9", 51.080, 51.080], ["M9", 51.080, 101.080], ["M9", 51.080, 151.080], ["M9", 51.080, 201.080], ["M9", 51.080, 251.080], ["M9", 51.080, 301.080], ["M9", 51.080, 351.080], ["M9", 51.080, 401.080], ["M9", 51.080, 451.080], ["M9", 51.080, 501.080], ["M9", 51.080, 551.080], ["M9", 51.080, 601.080], ["M9", 51.080, 651.080], ["M9", 101.080, 51.080], ["M9", 101.080, 101.080], ["M9", 101.080, 151.080], ["M9", 101.080, 201.080], ["M9", 101.080, 251.080], ["M9", 101.080, 301.080], ["M9", 101.080, 351.080], ["M9", 101.080, 401.080], ["M9", 101.080, 451.080], ["M9", 101.080, 501.080], ["M9", 101.080, 551.080], ["M9", 101.080, 601.080], ["M9", 101.080, 651.080], ["M9", 151.080, 51.080], ["M9", 151.080, 101.080], ["M9", 151.080, 151.080], ["M9", 151.080, 201.080], ["M9", 151.080, 251.080], ["M9", 151.080, 301.080], ["M9", 151.080, 351.080], ["M9", 151.080, 401.080], ["M9", 151.080, 451.080], ["M9", 151.080, 501.080], ["M9", 151.080, 551.080], ["M9", 151.080, 601.080], ["M9", 151.080, 651.080], ["M9", 201.080, 51.080], ["M9", 201.080, 101.080], ["M9", 201.080, 151.080], ["M9", 201.080, 201.080], ["M9", 201.080, 251.080], ["M9", 201.080, 301.080], ["M9", 201.080, 351.080], ["M9", 201.080, 401.080], ["M9", 201.080, 451.080], ["M9", 201.080, 501.080], ["M9", 201.080, 551.080], ["M9", 201.080, 601.080], ["M9", 201.080, 651.080], ["M9", 251.080, 51.080], ["M9", 251.080, 101.080], ["M9", 251.080, 151.080], ["M9", 251.080, 201.080], ["M9", 251.080, 251.080], ["M9", 251.080, 301.080], ["M9", 251.080, 351.080], ["M9", 251.080, 401.080], ["M9", 251.080, 451.080], ["M9", 251.080, 501.080], ["M9", 251.080, 551.080], ["M9", 251.080, 601.080], ["M9", 251.080, 651.080], ["M9", 301.080, 51.080], ["M9", 301.080, 101.080], ["M9", 301.080, 151.080], ["M9", 301.080, 201.080], ["M9", 301.080, 251.080], ["M9", 301.080, 301.080], ["M9", 301.080, 351.080], ["M9", 301.080, 401.080], ["M9", 301.080, 451.080], ["M9", 301.080, 501.080], ["M9", 301.080, 551.080], ["M9", 301.080, 601.080], ["M9", 301.080, 651.080], ["M9", 351.080, 51.080], ["M9", 351.080, 101.080], ["M9", 351.080, 151.080], ["M9", 351.080, 201.080], ["M9", 351.080, 251.080], ["M9", 351.080, 301.080], ["M9", 351.080, 351.080], ["M9", 351.080, 401.080], ["M9", 351.080, 451.080], ["M9", 351.080, 501.080], ["M9", 351.080, 551.080], ["M9", 351.080, 601.080], ["M9", 351.080, 651.080], ["M9", 401.080, 51.080], ["M9", 401.080, 101.080], ["M9", 401.080, 151.080], ["M9", 401.080, 201.080], ["M9", 401.080, 251.080], ["M9", 401.080, 301.080], ["M9", 401.080, 351.080], ["M9", 401.080, 401.080], ["M9", 401.080, 451.080], ["M9", 401.080, 501.080], ["M9", 401.080, 551.080], ["M9", 401.080, 601.080], ["M9", 401.080, 651.080], ["M9", 451.080, 51.080], ["M9", 451.080, 101.080], ["M9", 451.080, 151.080], ["M9", 451.080, 201.080], ["M9", 451.080, 251.080], ["M9", 451.080, 301.080], ["M9", 451.080, 351.080], ["M9", 451.080, 401.080], ["M9", 451.080, 451.080], ["M9", 451.080, 501.080], ["M9", 451.080, 551.080], ["M9", 451.080, 601.080], ["M9", 451.080, 651.080], ["M9", 501.080, 51.080], ["M9", 501.080, 101.080], ["M9", 501.080, 151.080], ["M9", 501.080, 201.080], ["M9", 501.080, 251.080], ["M9", 501.080, 301.080], ["M9", 501.080, 351.080], ["M9", 501.080, 401.080], ["M9", 501.080, 451.080], ["M9", 501.080, 501.080], ["M9", 501.080, 551.080], ["M9", 501.080, 601.080], ["M9", 501.080, 651.080], ["M9", 551.080, 51.080], ["M9", 551.080, 101.080], ["M9", 551.080, 151.080], ["M9", 551.080, 201.080], ["M9", 551.080, 251.080], ["M9", 551.080, 301.080], ["M9", 551.080, 351.080], ["M9", 551.080, 401.080], ["M9", 551.080, 451.080], ["M9", 551.080, 501.080], ["M9", 551.080, 551.080], ["M9", 551.080, 601.080], ["M9", 551.080, 651.080], ["M9", 601.080, 51.080], ["M9", 601.080, 101.080], ["M9", 601.080, 151.080], ["M9", 601.080, 201.080], ["M9", 601.080, 251.080], ["M9", 601.080, 301.080], ["M9", 601.080, 351.080], ["M9", 601.080, 401.080], ["M9", 601.080, 451.080], ["M9", 601.080, 501.080], ["M9", 601.080, 551.080], ["M9", 601.080, 601.080], ["M9", 601.080, 651.080], ["M9", 651.080, 51.080], ["M9", 651.080, 101.080], ["M9", 651.080, 151.080], ["M9", 651.080, 201.080], ["M9", 651.080, 251.080], ["M9", 651.080, 301.080], ["M9", 651.080, 351.080], ["M9", 651.080, 401.080], ["M9", 651.080, 451.080], ["M9", 651.080, 501.080], ["M9", 651.080, 551.080], ["M9", 651.080, 601.080], ["M9", 651.080, 651.080], ["M9", 701.080, 51.080], ["M9", 701.080, 101.080], ["M9", 701.080, 151.080], ["M9", 701.080, 201.080], ["M9", 701.080, 251.080], ["M9", 701.080, 301.080], ["M9", 701.080, 351.080], ["M9", 701.080, 401.080], ["M9", 701.080, 451.080], ["M9", 701.080, 501.080], ["M9", 701.080, 551.080], ["M9", 701.080, 601.080], ["M9", 701.080, 651.080], ["M9", 751.080, 51.080], ["M9", 751.080, 101.080], ["M9", 751.080, 151.080], ["M9", 751.080, 201.080], ["M9", 751.080, 251.080], ["M9", 751.080, 301.080], ["M9", 751.080, 351.080], ["M9", 751.080, 401.080], ["M9", 751.080, 451.080], ["M9", 751.080, 501.080], ["M9", 751.080, 551.080], ["M9", 751.080, 601.080], ["M9", 751.080, 651.080], ["M9", 801.080, 51.080], ["M9", 801.080, 101.080], ["M9", 801.080, 151.080], ["M9", 801.080, 201.080], ["M9", 801.080, 251.080], ["M9", 801.080, 301.080], ["M9", 801.080, 351.080], ["M9", 801.080, 401.080], ["M9", 801.080, 451.080], ["M9", 801.080, 501.080], ["M9", 801.080, 551.080], ["M9", 801.080, 601.080], ["M9", 801.080, 651.080], ["M9", 851.080, 51.080], ["M9", 851.080, 101.080], ["M9", 851.080, 151.080], ["M9", 851.080, 201.080], ["M9", 851.080, 251.080], ["M9", 851.080, 301.080], ["M9", 851.080, 351.080], ["M9", 851.080, 401.080], ["M9", 851.080, 451.080], ["M9", 851.080, 501.080], ["M9", 851.080, 551.080], ["M9", 851.080, 601.080], ["M9", 851.080, 651.080], ["M9", 901.080, 51.080], ["M9", 901.080, 101.080], ["M9", 901.080, 151.080], ["M9", 901.080, 201.080], ["M9", 901.080, 251.080], ["M9", 901.080, 301.080], ["M9", 901.080, 351.080], ["M9", 901.080, 401.080], ["M9", 901.080, 451.080], ["M9", 901.080, 501.080], ["M9", 901.080, 551.080], ["M9", 901.080, 601.080], ["M9", 901.080, 651.080], ["M9", 951.080, 51.080], ["M9", 951.080, 101.080], ["M9", 951.080, 151.080], ["M9", 951.080, 201.080], ["M9", 951.080, 251.080], ["M9", 951.080, 301.080], ["M9", 951.080, 351.080], ["M9", 951.080, 401.080], ["M9", 951.080, 451.080], ["M9", 951.080, 501.080], ["M9", 951.080, 551.080], ["M9", 951.080, 601.080], ["M9", 951.080, 651.080], ["M9", 1001.080, 51.080], ["M9", 1001.080, 101.080], ["M9", 1001.080, 151.080], ["M9", 1001.080, 201.080], ["M9", 1001.080, 251.080], ["M9", 1001.080, 301.080], ["M9", 1001.080, 351.080], ["M9", 1001.080, 401.080], ["M9", 1001.080, 451.080], ["M9", 1001.080, 501.080], ["M9", 1001.080, 551.080], ["M9", 1001.080, 601.080], ["M9", 1001.080, 651.080], ["M9", 1051.080, 51.080], ["M9", 1051.080, 101.080], ["M9", 1051.080, 151.080], ["M9", 1051.080, 201.080], ["M9", 1051.080, 251.080], ["M9", 1051.080, 301.080], ["M9", 1051.080, 351.080], ["M9", 1051.080, 401.080], ["M9", 1051.080, 451.080], ["M9", 1051.080, 501.080], ["M9", 1051.080, 551.080], ["M9", 1051.080, 601.080], ["M9", 1051.080, 651.080], ["M9", 1101.080, 51.080], ["M9", 1101.080, 101.080], ["M9", 1101.080, 151.080], ["M9", 1101.080, 201.080], ["M9", 1101.080, 251.080], ["M9", 1101.080, 301.080], ["M9", 1101.080, 351.080], ["M9", 1101.080, 401.080], ["M9", 1101.080, 451.080], ["M9", 1101.080, 501.080], ["M9", 1101.080, 551.080], ["M9", 1101.080, 601.080], ["M9", 1101.080, 651.080]]
sources.VSS = [["M9", 26.080, 26.080], ["M9", 26.080, 76.080], ["M9", 26.080, 126.080], ["M9", 26.080, 176.080], ["M9", 26.080, 226.080], ["M9", 26.080, 276.080], ["M9", 26.080, 326.080], ["M9", 26.080, 376.080], ["M9", 26.080, 426.080], ["M9", 26.080, 476.080], ["M9", 26.080, 526.080], ["M9", 26.080, 576.080], ["M9", 26.080, 626.080], ["M9", 76.080, 26.080], ["M9", 76.080, 76.080], ["M9", 76.080, 126.080], ["M9", 76.080, 176.080], ["M9", 76.080, 226.080], ["M9", 76.080, 276.080], ["M9", 76.080, 326.080], ["M9", 76.080, 376.080], ["M9", 76.080, 426.080], ["M9", 76.080, 476.080], ["M9", 76.080, 526.080], ["M9", 76.080, 576.080], ["M9", 76.080, 626.080], ["M9", 126.080, 26.080], ["M9", 126.080, 76.080], ["M9", 126.080, 126.080], ["M9", 126.080, 176.080], ["M9", 126.080, 226.080], ["M9", 126.080, 276.080], ["M9", 126.080, 326.080], ["M9", 126.080, 376.080], ["M9", 126.080, 426.080], ["M9", 126.080, 476.080], ["M9", 126.080, 526.080], ["M9", 126.080, 576.080], ["M9", 126.080, 626.080], ["M9", 176.080, 26.080], ["M9", 176.080, 76.080], ["M9", 176.080, 126.080], ["M9", 176.080, 176.080], ["M9", 176.080, 226.080], ["M9", 176.080, 276.080], ["M9", 176.080, 326.080], ["M9", 176.080, 376.080], ["M9", 176.080, 426.080], ["M9", 176.080, 476.080], ["M9", 176.080, 526.080], ["M9", 176.080, 576.080], ["M9", 176.080, 626.080], ["M9", 226.080, 26.080], ["M9", 226.080, 76.080], ["M9", 226.080, 126.080], ["M9", 226.080, 176.080], ["M9", 226.080, 226.080], ["M9", 226.080, 276.080], ["M9", 226.080, 326.080], ["M9", 226.080, 376.080], ["M9", 226.080, 426.080], ["M9", 226.080, 476.080], ["M9", 226.080, 526.080], ["M9", 226.080, 576.080], ["M9", 226.080, 626.080], ["M9", 276.080, 26.080], ["M9", 276.080, 76.080], ["M9", 276.080, 126.080], ["M9", 276.080, 176.080], ["M9", 276.080, 226.080], ["M9", 276.080, 276.080], ["M9", 276.080, 326.080], ["M9", 276.080, 376.080], ["M9", 276.080, 426.080], ["M9", 276.080, 476.080], ["M9", 276.080, 526.080], ["M9", 276.080, 576.080], ["M9", 276.080, 626.080], ["M9", 326.080, 26.080], ["M9", 326.080, 76.080], ["M9", 326.080, 126.080], ["M9", 326.080, 176.080], ["M9", 326.080, 226.080], ["M9", 326.080, 276.080], ["M9", 326.080, 326.080], ["M9", 326.080, 376.080], ["M9", 326.080, 426.080], ["M9", 326.080, 476.080], ["M9", 326.080, 526.080], ["M9", 326.080, 576.080], ["M9", 326.080, 626.080], ["M9", 376.080, 26.080], ["M9", 376.080, 76.080], ["M9", 376.080, 126.080], ["M9", 376.080, 176.080], ["M9", 376.080, 226.080], ["M9", 376.080, 276.080], ["M9", 376.080, 326.080], ["M9", 376.080, 376.080], ["M9", 376.080, 426.080], ["M9", 376.080, 476.080], ["M9", 376.080, 526.080], ["M9", 376.080, 576.080], ["M9", 376.080, 626.080], ["M9", 426.080, 26.080], ["M9", 426.080, 76.080], ["M9", 426.080, 126.080], ["M9", 426.080, 176.080], ["M9", 426.080, 226.080], ["M9", 426.080, 276.080], ["M9", 426.080, 326.080], ["M9", 426.080, 376.080], ["M9", 426.080, 426.080], ["M9", 426.080, 476.080], ["M9", 426.080, 526.080], ["M9", 426.080, 576.080], ["M9", 426.080, 626.080], ["M9", 476.080, 26.080], ["M9", 476.080, 76.080], ["M9", 476.080, 126.080], ["M9", 476.080, 176.080], ["M9", 476.080, 226.080], ["M9", 476.080, 276.080], ["M9", 476.080, 326.080], ["M9", 476.080, 376.080], ["M9", 476.080, 426.080], ["M9", 476.080, 476.080], ["M9", 476.080, 526.080], ["M9", 476.080, 576.080], ["M9", 476.080, 626.080], ["M9", 526.080, 26.080], ["M9", 526.080, 76.080], ["M9", 526.080, 126.080], ["M9", 526.080, 176.080], ["M9", 526.080, 226.080], ["M9", 526.080, 276.080], ["M9", 526.080, 326.080], ["M9", 526.080, 376.080], ["M9", 526.080, 426.080], ["M9", 526.080, 476.080], ["M9", 526.080, 526.080], ["M9", 526.080, 576.080], ["M9", 526.080, 626.080], ["M9", 576.080, 26.080], ["M9", 576.080, 76.080], ["M9", 576.080, 126.080], ["M9", 576.080, 176.080], ["M9", 576.080, 226.080], ["M9", 576.080, 276.080], ["M9", 576.080, 326.080], ["M9", 576.080, 376.080], ["M9", 576.080, 426.080], ["M9", 576.080, 476.080], ["M9", 576.080, 526.080], ["M9", 576.080, 576.080], ["M9", 576.080, 626.080], ["M9", 626.080, 26.080], ["M9", 626.080, 76.080], ["M9", 626.080, 126.080], ["M9", 626.080, 176.080], ["M9", 626.080, 226.080], ["M9", 626.080, 276.080], ["M9", 626.080, 326.080], ["M9", 626.080, 376.080], ["M9", 626.080, 426.080], ["M9", 626.080, 476.080], ["M9", 626.080, 526.080], ["M9", 626.080, 576.080], ["M9", 626.080, 626.080], ["M9", 676.080, 26.080], ["M9", 676.080, 76.080], ["M9", 676.080, 126.080], ["M9", 676.080, 176.080], ["M9", 676.080, 226.080], ["M9", 676.080, 276.080], ["M9", 676.080, 326.080], ["M9", 676.080, 376.080], ["M9", 676.080, 426.080], ["M9", 676.080, 476.080], ["M9", 676.080, 526.080], ["M9", 676.080, 576.080], ["M9", 676.080, 626.080], ["M9", 726.080, 26.080], ["M9", 726.080, 76.080], ["M9", 726.080, 126.080], ["M9", 726.080, 176.080], ["M9", 726.080, 226.080], ["M9", 726.080, 276.080], ["M9", 726.080, 326.080], ["M9", 726.080, 376.080], ["M9", 726.080, 426.080], ["M9", 726.080, 476.080], ["M9", 726.080, 526.080], ["M9", 726.080, 576.080], ["M9", 726.080, 626.080], ["M9", 776.080, 26.080], ["M9", 776.080, 76.080], ["M9", 776.080, 126.080], ["M9", 776.080, 176.080], ["M9", 776.080, 226.080], ["M9", 776.080, 276.080], ["M9", 776.080, 326.080], ["M9", 776.080, 376.080], ["M9", 776.080, 426.080], ["M9", 776.080, 476.080], ["M9", 776.080, 526.080], ["M9", 776.080, 576.080], ["M9", 776.080, 626.080], ["M9", 826.080, 26.080], ["M9", 826.080, 76.080], ["M9", 826.080, 126.080], ["M9", 826.080, 176.080], ["M9", 826.080, 226.080], ["M9", 826.080, 276.080], ["M9", 826.080, 326.080], ["M9", 826.080, 376.080], ["M9", 826.080, 426.080], ["M9", 826.080, 476.080], ["M9", 826.080, 526.080], ["M9", 826.080, 576.080], ["M9", 826.080, 626.080], ["M9", 876.080, 26.080], ["M9", 876.080, 76.080], ["M9", 876.080, 126.080], ["M9", 876.080, 176.080], ["M9", 876.080, 226.080], ["M9", 876.080, 276.080], ["M9", 876.080, 326.080], ["M9", 876.080, 376.080], ["M9", 876.080, 426.080], ["M9", 876.080, 476.080], ["M9", 876.080, 526.080], ["M9", 876.080, 576.080], ["M9", 876.080, 626.080], ["M9", 926.080, 26.080], ["M9", 926.080, 76.080], ["M9", 926.080, 126.080], ["M9", 926.080, 176.080], ["M9", 926.080, 226.080], ["M9", 926.080, 276.080], ["M9", 926.080, 326.080], ["M9", 926.080, 376.080], ["M9", 926.080, 426.080], ["M9", 926.080, 476.080], ["M9", 926.080, 526.080], ["M9", 926.080, 576.080], ["M9", 926.080, 626.080], ["M9", 976.080, 26.080], ["M9", 976.080, 76.080], ["M9", 976.080, 126.080], ["M9", 976.080, 176.080], ["M9", 976.080, 226.080], ["M9", 976.080, 276.080], ["M9", 976.080, 326.080], ["M9", 976.080, 376.080], ["M9", 976.080, 426.080], ["M9", 976.080, 476.080], ["M9", 976.080, 526.080], ["M9", 976.080, 576.080], ["M9", 976.080, 626.080], ["M9", 1026.080, 26.080], ["M9", 1026.080, 76.080], ["M9", 1026.080, 126.080], ["M9", 1026.080, 176.080], ["M9", 1026.080, 226.080], ["M9", 1026.080, 276.080], ["M9", 1026.080, 326.080], ["M9", 1026.080, 376.080], ["M9", 1026.080, 426.080], ["M9", 1026.080, 476.080], ["M9", 1026.080, 526.080], ["M9", 1026.080, 576.080], ["M9", 1026.080, 626.080], ["M9", 1076.080, 26.080], ["M9", 1076.080, 76.080], ["M9", 1076.080, 126.080], ["M9", 1076.080, 176.080], ["M9", 1076.080, 226.080], ["M9", 1076.080, 276.080], ["M9", 1076.080, 326.080], ["M9", 1076.080, 376.080], ["M9", 1076.080, 426.080], ["M9", 1076.080, 476.080], ["M9", 1076.080, 526.080], ["M9", 1076.080, 576.080], ["M9", 1076.080, 626.080]]
