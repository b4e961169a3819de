include = "signoff/buxton_iqe.limits.toml"
design = "$eco/design.json"
patience = 10

# The base is the routed block that the spare cells were placed in, and eco the folder of the
# metal-only change made on it (make eco-gds).
[vars]
base = "build/pd"
eco = "build/eco"

[files]
synth = "$eco/synth/buxton_iqe.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# Only wires and vias may change: the cells, fill and taps stand as in the base, and the new
# logic is spare cells connected in metal.
[frozen]
start = "$base/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only change on the spare cells of the base's masks"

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
reason = "the chains are stitched after placement and again by clock leaf after the clock tree, and scan_out is tied low until then; the two count-clear flops of the change are spare flops outside the chains"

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

# ports that the design drives with constants
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]"]
reason = "descriptor reads start on 32-byte boundaries"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_arsize[0]", "m_axi_arsize[1]", "m_axi_arsize[2]"]
reason = "read bursts are at most 16 beats, and every beat is a full 32-byte descriptor"

[[allow]]
what = "constant_output"
names = ["m_axi_awlen[0]", "m_axi_awlen[1]", "m_axi_awlen[2]", "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "every write is a single beat"

[[allow]]
what = "constant_output"
names = ["s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "every register read answers OKAY; an address that holds no register reads 0"

# ports that the design never reads
[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]", "m_axi_bresp[0]"]
reason = "a response is an error when bit 1 is set (SLVERR or DECERR); bit 0 only tells EXOKAY from OKAY, which a master without exclusive access never receives"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "every register is a 32-bit word; the byte lanes come from the write strobes"
