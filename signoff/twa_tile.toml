# Tile sign-off configuration
include = "signoff/twa_tile.limits.toml"
design = "designs/twa_tile.json"

[files]
synth = "build/twa_tile/synth.v"
def = "build/twa_tile/final.def"
gds = "build/twa_tile/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/twa_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/twa_tile.shift.sdc"]

# Port budgets follow the top: spine registers drive the inputs, and the scan pins pass through
# the top unregistered from its south edge.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SRAMs
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and scan_en is low in functional mode"
