# ============================================================================
# txarb.toml : sign-off configuration of the txarb block
# ============================================================================
include = ["signoff/txarb.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"

[files]
synth = "build/flow/results/asap7/txarb/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/txarb/base/6_final.odb"
gds   = "build/flow/results/asap7/txarb/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/txarb.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/txarb.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Scan, stitched in the layout
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
