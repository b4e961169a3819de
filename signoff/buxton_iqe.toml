include = "signoff/buxton_iqe.limits.toml"
design = "design.json"
# The constraint audit behind the sdc, exceptions, constrained and clocks checks takes about
# two hours on this block, past the default time-outs.
patience = 10

[vars]
pd = "build/pd"

[files]
synth = "build/synth/buxton_iqe.v"
def = "$pd/final.def"
gds = "$pd/final.gds"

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
names = ["m_axi_rdata[128]", "m_axi_rdata[129]", "m_axi_rdata[130]", "m_axi_rdata[131]", "m_axi_rdata[132]", "m_axi_rdata[133]", "m_axi_rdata[134]", "m_axi_rdata[135]", "m_axi_rdata[136]", "m_axi_rdata[137]", "m_axi_rdata[138]", "m_axi_rdata[139]", "m_axi_rdata[140]", "m_axi_rdata[141]", "m_axi_rdata[142]", "m_axi_rdata[143]", "m_axi_rdata[144]", "m_axi_rdata[145]", "m_axi_rdata[146]", "m_axi_rdata[147]", "m_axi_rdata[148]", "m_axi_rdata[149]", "m_axi_rdata[150]", "m_axi_rdata[151]", "m_axi_rdata[152]", "m_axi_rdata[153]", "m_axi_rdata[154]", "m_axi_rdata[155]", "m_axi_rdata[156]", "m_axi_rdata[157]", "m_axi_rdata[158]", "m_axi_rdata[159]", "m_axi_rdata[160]", "m_axi_rdata[161]", "m_axi_rdata[162]", "m_axi_rdata[163]", "m_axi_rdata[164]", "m_axi_rdata[165]", "m_axi_rdata[166]", "m_axi_rdata[167]", "m_axi_rdata[168]", "m_axi_rdata[169]", "m_axi_rdata[170]", "m_axi_rdata[171]", "m_axi_rdata[172]", "m_axi_rdata[173]", "m_axi_rdata[174]", "m_axi_rdata[175]", "m_axi_rdata[176]", "m_axi_rdata[177]", "m_axi_rdata[178]", "m_axi_rdata[179]", "m_axi_rdata[180]", "m_axi_rdata[181]", "m_axi_rdata[182]", "m_axi_rdata[183]", "m_axi_rdata[184]", "m_axi_rdata[185]", "m_axi_rdata[186]", "m_axi_rdata[187]", "m_axi_rdata[188]", "m_axi_rdata[189]", "m_axi_rdata[190]", "m_axi_rdata[191]", "m_axi_rdata[192]", "m_axi_rdata[193]", "m_axi_rdata[194]", "m_axi_rdata[195]", "m_axi_rdata[196]", "m_axi_rdata[197]", "m_axi_rdata[198]", "m_axi_rdata[199]", "m_axi_rdata[200]", "m_axi_rdata[201]", "m_axi_rdata[202]", "m_axi_rdata[203]", "m_axi_rdata[204]", "m_axi_rdata[205]", "m_axi_rdata[206]", "m_axi_rdata[207]", "m_axi_rdata[208]", "m_axi_rdata[209]", "m_axi_rdata[210]", "m_axi_rdata[211]", "m_axi_rdata[212]", "m_axi_rdata[213]", "m_axi_rdata[214]", "m_axi_rdata[215]", "m_axi_rdata[216]", "m_axi_rdata[217]", "m_axi_rdata[218]", "m_axi_rdata[219]", "m_axi_rdata[220]", "m_axi_rdata[221]", "m_axi_rdata[222]", "m_axi_rdata[223]", "m_axi_rdata[224]", "m_axi_rdata[225]", "m_axi_rdata[226]", "m_axi_rdata[227]", "m_axi_rdata[228]", "m_axi_rdata[229]", "m_axi_rdata[230]", "m_axi_rdata[231]", "m_axi_rdata[232]", "m_axi_rdata[233]", "m_axi_rdata[234]", "m_axi_rdata[235]", "m_axi_rdata[236]", "m_axi_rdata[237]", "m_axi_rdata[238]", "m_axi_rdata[239]", "m_axi_rdata[240]", "m_axi_rdata[241]", "m_axi_rdata[242]", "m_axi_rdata[243]", "m_axi_rdata[244]", "m_axi_rdata[245]", "m_axi_rdata[246]", "m_axi_rdata[247]", "m_axi_rdata[248]", "m_axi_rdata[249]", "m_axi_rdata[250]", "m_axi_rdata[251]", "m_axi_rdata[252]", "m_axi_rdata[253]", "m_axi_rdata[254]", "m_axi_rdata[255]"]
reason = "bits 255:128 are reserved in every descriptor type, and the decoder takes bits 127:0"

[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]", "m_axi_bresp[0]"]
reason = "a response is an error when bit 1 is set (SLVERR or DECERR); bit 0 only tells EXOKAY from OKAY, which a master without exclusive access never receives"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "every register is a 32-bit word; the byte lanes come from the write strobes"
