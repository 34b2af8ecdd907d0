# Top sign-off configuration
include = "signoff/twa_top.limits.toml"
design = "designs/twa_top.json"
# The clock and constraint audit times every port on its own (about 3,150 ports, about 95 minutes at SS), and the
# GDS rule deck over the whole top runs for hours: three times every tool's time-out.
patience = 3

[files]
synth = "build/twa_top/synth.v"
def = "build/twa_top/final.def"
gds = "build/twa_top/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/twa_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/twa_top.shift.sdc"]

# Scan pins carry no data in functional mode: 100 ps outside the block keeps them timed.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# hardened tile and its SRAMs
[[macro]]
name = "twa_tile"
lef = "build/twa_tile/views/twa_tile.lef"
gds = "build/twa_tile/final.gds"
lib = { SS = "build/twa_tile/views/twa_tile_SS.lib", TT = "build/twa_tile/views/twa_tile_TT.lib", FF = "build/twa_tile/views/twa_tile_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each taken into its own domain by a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.acknowledge", "u_west.register_rst"]
reason = "request and acknowledge toggles of the register handshake, and the core reset status, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_write", "u_cdc.held_index", "u_cdc.held_wdata", "u_cdc.answer_error", "u_cdc.answer_data"]
reason = "handshake fields held stable from before the toggle until the next request, and taken only once the synchronized toggle arrives"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and scan_en is low in functional mode"
