include = "signoff/buxton_iqe.limits.toml"
design = "design.json"

[files]
synth = "build/synth/buxton_iqe.v"
def = "build/pd/final.def"
gds = "build/pd/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories, with the project's own models, which replace a word on a write
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and scan_out is tied low until then"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "lite_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers, and the tester holds both resets while the chains shift"

# coverage
[[coverage.exclude]]
module = "iqe_wait"
text = ["if (status_wr_ready) begin"]
reason = "the write channel holds a status write only from the wait's handshake until the write is loaded, and the wait asks again only after that write's response. Both units take the same engine reset copy, so ready is never low while the wait asks"
