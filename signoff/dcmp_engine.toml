# ----------------------------------------------------------------------
# dcmp_engine.toml    Sign-off configuration of the engine partition
# ----------------------------------------------------------------------

include = "signoff/dcmp_engine.limits.toml"
design  = "designs/dcmp_engine.json"

[files]
synth = "build/synth/dcmp_engine/synth.v"
def   = "build/pnr/dcmp_engine/final.def"
gds   = "build/pnr/dcmp_engine/final.gds"

# Engine port budgets: 55% outside, 45% inside
[[timing.port]]
name       = "*"
input_pct  = [0, 55]
output_pct = [0, 55]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5

# Window SRAM
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/dcmp_engine.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dcmp_engine_shift.sdc"]

# Scan is stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after global placement"
