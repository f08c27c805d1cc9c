# ============================================================================
# txarb.toml : sign-off configuration of the txarb block
# ============================================================================
include = ["signoff/txarb.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"

# About 125,000 cells after the tree and hold repair, so every tool gets four
# times its stock time-out.
patience = 4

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

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# Synthesis merges the top bit of the binary write pointer with the equal top
# bit of its Gray code, so that flop carries the name write_binary[4].
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.read_gray", "u_cfg.write_gray", "u_cfg.write_binary[4]"]
reason = "Gray-coded FIFO pointers, one bit changes per word, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg.cfg_alive", "u_cfg.core_alive"]
reason = "out-of-reset flags of each domain, static once set, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg.fifo_word"]
reason = "configuration FIFO words, written before the write pointer passes its synchronizer and read only behind it"

# Both modes time the scan flops' D inputs, so the reset chains feed the same
# logic in shift as in func.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "raw core reset, asserted asynchronously and released through a two-flop synchronizer in each domain, whose output is registered once before it fans out"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
reason = "raw configuration reset, asserted asynchronously and released through a two-flop synchronizer in each domain, whose output is registered once before it fans out"
